#!/usr/bin/env python3
"""Shows whether the installed Verilator still miscompiles the reduced case of the top's gate simulation.

The case reproduces only when its bench misses requests on the valid register
with the life optimisation on and passes with -fno-life. Any other outcome
exits non-zero, so that a Verilator without the fault is noticed.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "verilator_life")
NETLISTS = {"rtl": "lane.v", "cells": "lane_cells.v"}
SYMPTOM = re.compile(r"^ERROR cycle \d+: in_valid 0, expected 1$", re.M)


def cannot(message):
    print(f"FAIL  verilator_life: cannot run: {message}")
    sys.exit(1)


def build_and_run(work, sources, bench, life, jobs, timeout):
    folder = os.path.join(work, "life_on" if life else "no_life")
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               *([] if life else ["-fno-life"]), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--top-module", "lane_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources + [bench]
    log = os.path.join(folder, "build.log")
    try:
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            built = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot(f"the build took over {timeout} s; see {log}")
    binary = os.path.join(folder, "obj", "bench")
    if built.returncode != 0 or not os.path.isfile(binary):
        cannot(f"verilator stopped; see {log}")
    report = re.findall(r"^- Verilator: (?:Built from|Walltime).*$", open(log).read(), re.M)

    run_log = os.path.join(folder, "run.log")
    try:
        with open(run_log, "w") as stream:
            done = subprocess.run([binary, "+verilator+rand+reset+1"], cwd=folder,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot(f"the run took over {timeout} s; see {run_log}")
    text = open(run_log, errors="replace").read()
    verdict = re.search(r"^BENCH (PASS|FAIL)\b.*$", text, re.M)
    if verdict is None:
        cannot(f"the bench gave no BENCH line (exit {done.returncode}); see {run_log}")
    errors = re.findall(r"^ERROR ", text, re.M)
    return {"passed": done.returncode == 0 and verdict.group(1) == "PASS" and not errors,
            "symptom": len(SYMPTOM.findall(text)), "line": verdict.group(0), "report": report}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlists", nargs="*", default=list(NETLISTS), choices=list(NETLISTS))
    parser.add_argument("--bench", default=os.path.join(CASE, "lane_tb.sv"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each build and each run")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            cannot(f"{tool} is not on PATH")
    bench = os.path.abspath(arguments.bench)
    if not os.path.isfile(bench):
        cannot(f"{bench} is missing")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    if not version:
        cannot("verilator --version printed nothing")

    # BUILDS
    outcomes = {}
    for name in arguments.netlists:
        netlist = os.path.join(CASE, NETLISTS[name])
        if not os.path.isfile(netlist):
            cannot(f"{netlist} is missing")
        folder = os.path.join(work, name)
        os.makedirs(folder)
        sources = [netlist]
        if name == "cells":
            if not shutil.which("yosys"):
                cannot("yosys is not on PATH")
            cells = set(gate_sim.CELL.findall(open(netlist).read()))
            try:
                sources = gate_sim.models(folder, cells) + sources
            except (RuntimeError, OSError) as error:
                cannot(str(error))
        outcomes[name] = [build_and_run(folder, sources, bench, life, arguments.jobs, arguments.timeout)
                          for life in (True, False)]

    # VERDICT
    details = []
    reproduced = True
    for name, (with_life, without_life) in outcomes.items():
        shows = not with_life["passed"] and with_life["symptom"] > 0 and without_life["passed"]
        reproduced = reproduced and shows
        details.append(f"        {name}: life on: {with_life['line']} ({with_life['symptom']} missed requests); "
                       f"-fno-life: {without_life['line']}")
        for label, outcome in (("life on", with_life), ("-fno-life", without_life)):
            details.extend(f"          {label}: {line}" for line in outcome["report"])
    if reproduced:
        print(f"PASS  verilator_life: the case reproduces with {version}: the bench fails with the life "
              "optimisation on and passes with -fno-life")
    else:
        print(f"FAIL  verilator_life: the case does not reproduce with {version}")
    print("\n".join(details))
    sys.exit(0 if reproduced else 1)


if __name__ == "__main__":
    main()
