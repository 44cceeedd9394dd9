#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "targets", "clock_slew.tcl")

LIMIT_PS = 60.0
MODES = ("func", "shift")
# Corner names and the file names of their parasitics, as the signoff run writes them
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PARTITIONS = ("rmu_slice", "rmu_walker")


def block_libs(arguments, corner):
    return [os.path.abspath(f"{arguments.flow}/{name}/results/asap7/{name}/{arguments.variant}/{name}_{corner}.lib")
            for name in PARTITIONS]


def session(arguments, mode, corner):
    """Runs one openroad session and returns (mode, corner, summary or None, reason)."""
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "slew.txt")
    if os.path.exists(report):
        os.remove(report)
    spef = "" if arguments.estimate else os.path.join(arguments.spef_dir, f"{CORNERS[corner]}.spef")
    if spef and not os.path.isfile(spef):
        return mode, corner, None, f"no parasitics {spef}"
    env = dict(os.environ,
               TARGETS_ROOT=ROOT, TARGETS_WORK=arguments.work, TARGETS_LEVEL=arguments.level,
               TARGETS_MODE=mode, TARGETS_CORNER=corner, TARGETS_DB=os.path.abspath(arguments.db),
               TARGETS_SPEF=os.path.abspath(spef) if spef else "", TARGETS_LIMIT_PS=str(LIMIT_PS),
               TARGETS_BLOCK_LIBS=" ".join(block_libs(arguments, corner)) if arguments.level == "rmu_top" else "",
               TARGETS_REPORT=report)
    with open(os.path.join(work, "slew.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                cwd=work, env=env, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    text = open(report).read() if os.path.exists(report) else ""
    match = re.search(r"^SUMMARY pins (\d+) sinks (\d+) over (\d+) unmeasured (\d+) worst (\S+) (.*)$", text, re.M)
    if result.returncode != 0 or not match:
        return mode, corner, None, f"openroad stopped (exit {result.returncode}); see {work}/slew.log"
    pins, sinks, over, unmeasured = (int(value) for value in match.groups()[:4])
    return mode, corner, {"pins": pins, "sinks": sinks, "over": over, "unmeasured": unmeasured,
                          "worst": float(match.group(5)), "where": match.group(6)}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=PARTITIONS + ("rmu_top",))
    parser.add_argument("db")
    parser.add_argument("--spef-dir", help="folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="parasitics estimated from placement, for a smoke test before routing")
    parser.add_argument("--flow", default="build/flow", help="flow folder with the partitions' Liberty, for the top")
    parser.add_argument("--variant", default="base", help="the flow variant of the partitions' Liberty (b0 for B0)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work or f"build/targets/clock_slew/{arguments.level}")
    label = f"clock slew of {arguments.level}"

    missing = [path for path in [arguments.db] + (block_libs(arguments, "slow") if arguments.level == "rmu_top" else [])
               if not os.path.isfile(path)]
    if not arguments.estimate and not arguments.spef_dir:
        missing.append("--spef-dir")
    if missing:
        print(f"FAIL  {label}: cannot run ({', '.join(missing)} missing)")
        sys.exit(1)

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            results = list(pool.map(lambda run: session(arguments, *run), runs))
        except subprocess.TimeoutExpired as error:
            print(f"FAIL  {label}: cannot run (openroad took over {error.timeout} s)")
            sys.exit(1)

    failures = []
    worst = (0.0, "", "")
    for mode, corner, found, reason in results:
        if found is None:
            failures.append(f"{mode}/{corner}: {reason}")
            continue
        print(f"      {mode}/{corner}: {found['pins']} pins, {found['sinks']} sinks, worst {found['worst']:.1f} ps "
              f"at {found['where']}, {found['over']} over {LIMIT_PS:g} ps, {found['unmeasured']} unmeasured")
        if found["sinks"] == 0:
            failures.append(f"{mode}/{corner}: no clock sink found")
        if found["unmeasured"]:
            failures.append(f"{mode}/{corner}: {found['unmeasured']} pins without a slew")
        if found["over"]:
            failures.append(f"{mode}/{corner}: {found['over']} pins over")
        if found["worst"] > worst[0]:
            worst = (found["worst"], f"{mode}/{corner}", found["where"])

    notes = []
    if arguments.estimate:
        notes.append("parasitics estimated from placement, a smoke test only")
    if len(runs) < len(MODES) * len(CORNERS):
        notes.append(f"only {', '.join(f'{mode}/{corner}' for mode, corner in runs)}")
    note = "".join(f"; {text}" for text in notes)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {label}: worst {worst[0]:.1f} ps in {worst[1]} at {worst[2]} (at most {LIMIT_PS:g} ps)"
          + (f"; {'; '.join(failures)}" if failures else "") + note)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
