#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts", "targets", "x_check_tb.sv")
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv"]
SEQUENTIAL_LIB = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


def elaborate(files, work):
    """The RTL as Yosys's slang front end elaborates it, flat, with processes as plain logic"""
    target = os.path.join(work, "rmu_top_elaborated.v")
    script = (f"read_liberty -lib {os.path.expandvars(SEQUENTIAL_LIB)}; read_slang {' '.join(files)} --top rmu_top; "
              f"hierarchy -top rmu_top; proc; opt_clean; write_verilog -noattr {target}")
    with open(os.path.join(work, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"yosys could not elaborate the RTL; see {work}/yosys.log")
    return [target]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/rmu_top.json")
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of FILE of the list")
    parser.add_argument("--elaborate", choices=["icarus", "yosys"], default="icarus",
                        help="yosys: simulate the RTL as Yosys elaborates it, for constructs Icarus cannot read")
    parser.add_argument("--work", default="build/targets/x_check")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    label = "four-state outputs of rmu_top after reset"

    def cannot(reason):
        print(f"FAIL  {label}: cannot run ({reason})")
        sys.exit(1)

    try:
        files = arguments.files or json.load(open(arguments.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        cannot(f"no file list in {arguments.design}: {error}")
    replaced = dict(entry.split("=", 1) for entry in arguments.replace)
    unknown_files = [path for path in replaced if path not in files]
    if unknown_files:
        cannot(f"{unknown_files[0]} is not in the list")
    files = [os.path.join(ROOT, replaced.get(path, path)) for path in files]
    missing = [path for path in files + [BENCH] if not os.path.isfile(path)]
    if missing:
        cannot(f"{missing[0]} is missing")
    if not any(re.search(r"^\s*module\s+rmu_top\b", open(path).read(), re.M) for path in files):
        cannot("no file of the list holds module rmu_top")

    try:
        macros = [os.path.join(ROOT, path) for path in MACRO_MODELS]
        if arguments.elaborate == "yosys":
            sources = models(work) + elaborate(files + macros, work) + [BENCH]
        else:
            sources = models(work) + macros + files + [BENCH]
    except RuntimeError as error:
        cannot(str(error))
    log = os.path.join(work, "sim.log")
    try:
        with open(log, "w") as stream:
            build = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "sim.vvp"), "-s", "x_check_tb"]
                                   + sources, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   timeout=arguments.timeout)
            if build.returncode != 0:
                cannot(f"iverilog could not elaborate the RTL; see {log}")
            run = subprocess.run(["vvp", "-n", os.path.join(work, "sim.vvp")], cwd=work, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
            stream.write(run.stdout)
    except subprocess.TimeoutExpired:
        cannot(f"the simulation took over {arguments.timeout} s")

    summary = re.search(r"^XCHECK SUMMARY cycles (\d+) unknown (\d+) translated (\d+) reads (\d+)", run.stdout, re.M)
    if run.returncode != 0 or not summary:
        cannot(f"the simulation did not finish; see {log}")
    cycles, unknown = int(summary.group(1)), int(summary.group(2))
    first = re.search(r"^XCHECK (\S+) is (\S+) in cycle (\d+)", run.stdout, re.M)
    how = " (elaborated by Yosys)" if arguments.elaborate == "yosys" else ""
    verdict = "FAIL" if unknown or cycles == 0 else "PASS"
    print(f"{verdict}  {label}: {unknown} unknown samples of the control outputs in {cycles} cycles{how}"
          + (f"; first {first.group(1)} = {first.group(2).lstrip('0') or '0'} in cycle {first.group(3)}" if first else "")
          + f"; {summary.group(3)} headers translated, {summary.group(4)} table lines read")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
