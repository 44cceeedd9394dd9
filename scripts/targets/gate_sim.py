#!/usr/bin/env python3
"""Gate simulation of a level's final netlist with the project's bench.

Stands in for signoff's gate simulation and workload run at the top, whose
Verilator build (5.046, with its life optimisation) leaves part of the top's
logic from the bench's inputs unevaluated until the next clock edge, so no
header enters the final netlist there. This build turns that optimisation
off (-fno-life) and otherwise runs the bench as the level's design file gives
it: the final netlist, the partitions as RTL, the macros' models, and cell
models that Yosys makes from the kit's Liberty.
"""
import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv"]
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", re.M)
INITS = {"ones": ["+verilator+rand+reset+1"], "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"]}


def cannot(message):
    print(f"FAIL  gate_sim: cannot run: {message}")
    sys.exit(1)


# CELL MODELS
def liberty_file(group, vt):
    names = [name for name in os.listdir(LIBERTY)
             if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm_") and name.endswith((".lib", ".lib.gz"))]
    if len(names) != 1:
        raise RuntimeError(f"{len(names)} typical Liberty files for {group} {vt} in {LIBERTY}")
    return os.path.join(LIBERTY, names[0])


def models(work, cells):
    """Cell models from the kit's typical Liberty, every flavour; the clock gate by hand.

    Yosys leaves out the clock gate, whose Liberty gives a state table and no
    function, and the physical cells, which have no logic.
    """
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    libs = []
    for flavour, vt in FLAVOURS.items():
        for group in GROUPS:
            source = liberty_file(group, vt)
            target = os.path.join(folder, f"{group}_{vt}.lib")
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as stream_in, open(target, "w") as stream_out:
                shutil.copyfileobj(stream_in, stream_out)
            libs.append(target)
    generated = os.path.join(folder, "cells.v")
    log = os.path.join(folder, "yosys.log")
    script = f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {generated}"
    with open(log, "w") as stream:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"yosys could not read the Liberty; see {log}")
    defined = set(re.findall(r"^module (\S+)\(", open(generated).read(), re.M))
    gates = sorted({cell for cell in cells if cell.startswith("ICG")})
    own = os.path.join(folder, "own.v")
    with open(own, "w") as stream:
        for cell in gates:
            stream.write(f"module {cell}(output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n"
                         "  reg enable_latch;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n")
        for cell in sorted(cells - defined - set(gates)):
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                stream.write(f"module {cell};\nendmodule\n")
    return [generated, own]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--design", help="the level's design file (default designs/LEVEL.json)")
    parser.add_argument("--tests", nargs="*", help="plusargs of the bench runs, as in the design file (default all)")
    parser.add_argument("--inits", nargs="*", default=list(INITS), choices=list(INITS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for each run")
    parser.add_argument("--with-life", action="store_true",
                        help="keep Verilator's life optimisation, to show the build that signoff's check makes fail")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    design_path = arguments.design or os.path.join(ROOT, "designs", f"{arguments.level}.json")
    for path in (arguments.netlist, design_path):
        if not os.path.isfile(path):
            cannot(f"{path} is missing")
    for tool in ("yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            cannot(f"{tool} is not on PATH")
    design = json.load(open(design_path))
    bench = design["bench"]
    tests = arguments.tests if arguments.tests else bench["plusargs"]

    netlist_text = open(arguments.netlist).read()
    if not re.search(rf"^module {re.escape(arguments.level)}\b", netlist_text, re.M):
        cannot(f"{arguments.netlist} has no module {arguments.level}")
    cells = set(CELL.findall(netlist_text))
    own_rtl = os.path.dirname(os.path.join(ROOT, next(path for path in design["files"] if path.endswith(f"/{arguments.level}.sv"))))
    rtl = [os.path.join(ROOT, path) for path in design["files"]
           if os.path.dirname(os.path.join(ROOT, path)) != own_rtl]
    try:
        cell_models = models(work, cells)
    except (RuntimeError, OSError) as error:
        cannot(str(error))

    # BUILD
    sources = cell_models + [os.path.join(ROOT, path) for path in MACRO_MODELS] + rtl
    sources += [os.path.abspath(arguments.netlist)] + [os.path.join(ROOT, path) for path in bench["files"]]
    includes = [f"-I{os.path.join(ROOT, folder)}" for folder in sorted({os.path.dirname(path) for path in bench["files"]})]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               *([] if arguments.with_life else ["-fno-life"]), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "-j", str(arguments.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + includes + sources
    log = os.path.join(work, "build.log")
    try:
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            built = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                   timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        cannot(f"the build took over {arguments.timeout} s; see {log}")
    binary = os.path.join(work, "obj", "bench")
    if built.returncode != 0 or not os.path.isfile(binary):
        cannot(f"verilator stopped; see {log}")

    # RUNS
    def run(test, init):
        name = re.sub(r"[^A-Za-z0-9=,_.-]+", "_", test.replace("+", "")) + "." + init
        path = os.path.join(work, f"run.{name}.log")
        try:
            with open(path, "w") as stream:
                done = subprocess.run([binary, "+period_ns=1"] + test.split() + INITS[init], cwd=ROOT,
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        text = open(path, errors="replace").read()
        errors = re.findall(r"^ERROR .*$", text, re.M)
        passed = code == 0 and re.search(r"^BENCH PASS\b", text, re.M) is not None and not errors
        reason = "" if passed else (errors[0] if errors else f"exit {code}, no BENCH PASS line")
        return name, passed, reason

    jobs = [(test, init) for test in tests for init in arguments.inits]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))
    failed = [(name, reason) for name, passed, reason in results if not passed]
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  gate_sim {arguments.level}: {len(results) - len(failed)} of {len(results)} bench runs pass on "
          f"{os.path.relpath(os.path.abspath(arguments.netlist), ROOT)} (Verilator"
          + (", life optimisation on)" if arguments.with_life else ", -fno-life)")
          + "".join(f"\n        fail {name}: {reason}" for name, reason in failed[:12]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
