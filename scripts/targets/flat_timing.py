#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "targets", "flat_timing.tcl")

MODES = ("func", "shift")
# Corner names and the file names of their parasitics, as the signoff run writes them
CORNERS = {"slow": "SS", "fast": "FF"}
BLOCKS = {"rmu_slice": 4, "rmu_walker": 1}


def session(arguments, levels, mode, corner):
    """Runs one sta session and returns (mode, corner, figures or None, reason)."""
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "slack.txt")
    if os.path.exists(report):
        os.remove(report)
    spefs = [] if arguments.no_spef else [(level, os.path.join(arguments.signoff, level, "parasitics", f"{CORNERS[corner]}.spef"))
                                          for level in levels]
    missing = [path for level, path in spefs if not os.path.isfile(path)]
    if missing:
        return mode, corner, None, f"no parasitics {missing[0]}"
    blocks = [level for level in levels if level != arguments.top]
    env = dict(os.environ,
               TARGETS_ROOT=ROOT, TARGETS_WORK=arguments.work, TARGETS_TOP=arguments.top, TARGETS_MODE=mode,
               TARGETS_CORNER=corner, TARGETS_BLOCKS=" ".join(blocks), TARGETS_REPORT=report,
               TARGETS_NETLISTS=" ".join(f"{level} {os.path.abspath(path)}" for level, path in levels.items()),
               TARGETS_SPEFS=" ".join(f"{level} {os.path.abspath(path)}" for level, path in spefs))
    with open(os.path.join(work, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=work, env=env,
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = open(report).read() if os.path.exists(report) else ""
    slack = dict(re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.M))
    if result.returncode != 0 or len(slack) != 2:
        return mode, corner, None, f"sta stopped (exit {result.returncode}); see {work}/sta.log"
    copies = {name: int(count) for name, count in re.findall(r"^COPIES (\S+) (\d+)", text, re.M)}
    unannotated = re.search(r"^UNANNOTATED (\d+)", text, re.M)
    return mode, corner, {"setup": float(slack["setup"]), "hold": float(slack["hold"]), "copies": copies,
                          "unannotated": int(unannotated.group(1)) if unannotated else None}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rmu_top", help="the level to time; a partition alone for a test")
    parser.add_argument("--signoff", default="build/signoff",
                        help="folder holding LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef of each level")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST")
    parser.add_argument("--no-spef", action="store_true", help="no parasitics, for a smoke test before routing")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work or f"build/targets/flat_timing/{arguments.top}")
    label = f"flat timing of {arguments.top}"

    names = [arguments.top] if arguments.top != "rmu_top" else list(BLOCKS) + ["rmu_top"]
    given = dict(entry.split("=", 1) for entry in arguments.netlist)
    levels = {level: given.get(level, os.path.join(arguments.signoff, level, "layout", "final.v")) for level in names}
    missing = [path for path in levels.values() if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  {label}: cannot run ({', '.join(missing)} missing)")
        sys.exit(1)

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            results = list(pool.map(lambda run: session(arguments, levels, *run), runs))
        except subprocess.TimeoutExpired as error:
            print(f"FAIL  {label}: cannot run (sta took over {error.timeout} s)")
            sys.exit(1)

    failures = []
    figures = []
    for mode, corner, found, reason in results:
        if found is None:
            failures.append(f"{mode}/{corner}: {reason}")
            continue
        print(f"      {mode}/{corner}: setup {found['setup']:.1f} ps, hold {found['hold']:.1f} ps, "
              f"{found['unannotated']} loaded nets without parasitics, copies {found['copies']}")
        figures.append(f"{mode}/{corner} {found['setup']:.1f}/{found['hold']:.1f}")
        for check in ("setup", "hold"):
            if found[check] < 0:
                failures.append(f"{check} {found[check]:.1f} ps in {mode}/{corner}")
        if arguments.top == "rmu_top" and found["copies"] != BLOCKS:
            failures.append(f"{mode}/{corner}: blocks {found['copies']}, wants {BLOCKS}")
        if not arguments.no_spef and found["unannotated"] != 0:
            failures.append(f"{mode}/{corner}: {found['unannotated']} loaded nets without parasitics")

    note = "; no parasitics, a smoke test only" if arguments.no_spef else ""
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {label}: worst setup/hold in ps {', '.join(figures) or 'unknown'} (at least 0)"
          + (f"; {'; '.join(failures)}" if failures else "") + note)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
