#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "targets", "model_vs_flat.tcl")

TOP = "rmu_top"
BLOCKS = {"rmu_slice": 4, "rmu_walker": 1}
# Corner names and the file names of their parasitics, as the signoff run writes them
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEWS = ("model", "flat")
SIDES = ("in", "out")
CHECKS = ("setup", "hold")
LINE = re.compile(r"^CROSS (\S+) (\S+) (in|out) (setup|hold) (?:none|(-?[0-9.]+) (\S+) (\S+))$")


def session(arguments, view, corner):
    """Runs one sta session and returns (view, corner, crossings or None, reason)."""
    work = os.path.join(arguments.work, f"{arguments.mode}_{corner}_{view}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "crossings.txt")
    if os.path.exists(report):
        os.remove(report)
    levels = [TOP] + (list(BLOCKS) if view == "flat" else [])
    netlists = {level: arguments.netlist.format(level=level) for level in levels}
    spefs = {level: arguments.spef.format(level=level, stem=CORNERS[corner], corner=corner) for level in levels}
    libs = [arguments.view.format(level=block, corner=corner) for block in BLOCKS] if view == "model" else []
    missing = [path for path in list(netlists.values()) + list(spefs.values()) + libs if not os.path.isfile(path)]
    if missing:
        return view, corner, None, f"{missing[0]} missing"
    # Each session keeps its own copies of the kit's Liberty, since two of one corner run together.
    env = dict(os.environ,
               TARGETS_ROOT=ROOT, TARGETS_WORK=work, TARGETS_TOP=TOP, TARGETS_MODE=arguments.mode,
               TARGETS_CORNER=corner, TARGETS_VIEW=view, TARGETS_NO_DERATE="1" if arguments.no_derate else "0",
               TARGETS_BLOCKS=" ".join(BLOCKS), TARGETS_REPORT=report,
               TARGETS_BLOCK_LIBS=" ".join(os.path.abspath(path) for path in libs),
               TARGETS_NETLISTS=" ".join(f"{level} {os.path.abspath(path)}" for level, path in netlists.items()),
               TARGETS_SPEFS=" ".join(f"{level} {os.path.abspath(path)}" for level, path in spefs.items()))
    with open(os.path.join(work, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=work, env=env,
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    if result.returncode != 0 or lines[-1:] != ["DONE"]:
        return view, corner, None, f"sta stopped (exit {result.returncode}); see {work}/sta.log"

    crossings = {}
    copies = {}
    unannotated = None
    for line in lines[:-1]:
        match = LINE.match(line)
        if match:
            block, inst, side, check, slack, start, end = match.groups()
            crossings[(block, inst, side, check)] = None if slack is None else (float(slack), start, end)
        elif line.startswith("COPIES "):
            copies[line.split()[1]] = int(line.split()[2])
        elif line.startswith("UNANNOTATED "):
            unannotated = int(line.split()[1])
        else:
            return view, corner, None, f"unparsed line in {report}: {line}"
    if copies != BLOCKS:
        return view, corner, None, f"partitions {copies}, wants {BLOCKS}"
    if unannotated != 0:
        return view, corner, None, f"{unannotated} loaded nets without parasitics"
    return view, corner, crossings, ""


def worst(crossings, block, side, check):
    """Worst slack of one partition's side over its copies, with its path."""
    found = [value for (name, _, s, c), value in crossings.items() if (name, s, c) == (block, side, check) and value]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser(
        description="Slack of the paths across each partition's edge, with the partitions as timing views and flat")
    parser.add_argument("--netlist", default="build/signoff/{level}/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/{level}/parasitics/{stem}.spef")
    parser.add_argument("--view", default="build/handoff/A0/{level}/{level}_{corner}.lib",
                        help="each partition's Liberty for one corner")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--no-derate", action="store_true",
                        help="a diagnosis: both timings without any timing derate, as the views are written")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", default="build/targets/model_vs_flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    corners = arguments.corners.split(",")
    label = f"partition views against flat timing ({arguments.mode}{', no derates' if arguments.no_derate else ''})"

    runs = [(view, corner) for corner in corners for view in VIEWS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            results = list(pool.map(lambda run: session(arguments, *run), runs))
        except subprocess.TimeoutExpired as error:
            print(f"FAIL  {label}: cannot run (sta took over {error.timeout} s)")
            sys.exit(1)

    failures = [f"{view}/{corner}: {reason}" for view, corner, found, reason in results if found is None]
    if failures:
        print(f"FAIL  {label}: cannot run; {'; '.join(failures)}")
        sys.exit(1)
    found = {(view, corner): crossings for view, corner, crossings, _ in results}

    rows = []
    print(f"{'partition':<11} {'corner':<8} {'side':<4} {'check':<6} {'model ps':>9} {'flat ps':>9} {'flat-model':>10}")
    for corner in corners:
        for block in BLOCKS:
            for side in SIDES:
                for check in CHECKS:
                    model = worst(found[("model", corner)], block, side, check)
                    flat = worst(found[("flat", corner)], block, side, check)
                    if model is None or flat is None:
                        failures.append(f"{block} {side} {check} at {corner}: no path in the "
                                        f"{'model' if model is None else 'flat'} timing")
                        continue
                    difference = flat[0] - model[0]
                    rows.append({"partition": block, "corner": corner, "side": side, "check": check,
                                 "model_ps": model[0], "model_path": model[1:], "flat_ps": flat[0],
                                 "flat_path": flat[1:], "difference_ps": round(difference, 1)})
                    print(f"{block:<11} {corner:<8} {side:<4} {check:<6} {model[0]:>9.1f} {flat[0]:>9.1f} {difference:>+10.1f}")

    copies = []
    for corner in corners:
        for key, model in sorted(found[("model", corner)].items()):
            flat = found[("flat", corner)].get(key)
            copies.append({"corner": corner, "partition": key[0], "instance": key[1], "side": key[2], "check": key[3],
                           "model_ps": model and model[0], "flat_ps": flat and flat[0]})
    with open(os.path.join(arguments.work, f"{arguments.mode}.json"), "w") as stream:
        json.dump({"mode": arguments.mode, "no_derate": arguments.no_derate, "netlist": arguments.netlist,
                   "spef": arguments.spef, "view": arguments.view, "worst": rows, "copies": copies}, stream, indent=1)

    if failures:
        print(f"FAIL  {label}: {'; '.join(failures)}")
        sys.exit(1)
    spread = max(abs(row["difference_ps"]) for row in rows)
    optimistic = [row for row in rows if row["difference_ps"] < 0]
    print(f"DONE  {label}: {len(rows)} comparisons, largest difference {spread:.1f} ps, "
          f"{len(optimistic)} where the model reads better than flat; {arguments.work}/{arguments.mode}.json")


if __name__ == "__main__":
    main()
