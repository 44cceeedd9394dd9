#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "targets", "flat_timing.tcl")
JOIN = os.path.join(ROOT, "scripts", "targets", "spef_join.py")

MODES = ("func", "shift")
# Corner names and the file names of their parasitics, as the signoff run writes them
CORNERS = {"slow": "SS", "fast": "FF"}
BLOCKS = {"rmu_slice": 4, "rmu_walker": 1}


def parasitics(arguments, levels, corner):
    """The SPEF of the whole hierarchy at one corner and the join's line, or None and the reason."""
    spefs = {level: os.path.join(arguments.signoff, level, "parasitics", f"{CORNERS[corner]}.spef") for level in levels}
    missing = [path for path in spefs.values() if not os.path.isfile(path)]
    if missing:
        return None, f"no parasitics {missing[0]}"
    if len(levels) == 1:
        return os.path.abspath(spefs[arguments.top]), "not joined"
    joined = os.path.join(arguments.work, "spef", f"{CORNERS[corner]}.spef")
    os.makedirs(os.path.dirname(joined), exist_ok=True)
    command = [sys.executable, JOIN, spefs[arguments.top], "--out", joined]
    command += [item for level in levels if level != arguments.top for item in ("--block", f"{level}={spefs[level]}")]
    result = subprocess.run(command, capture_output=True, text=True)
    line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
    if result.returncode != 0 or not line.startswith("JOINED "):
        return None, f"SPEF join failed: {line}"
    return joined, line


def session(arguments, levels, mode, corner, spef):
    """Runs one sta session and returns (mode, corner, figures or None, reason)."""
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "slack.txt")
    if os.path.exists(report):
        os.remove(report)
    blocks = [level for level in levels if level != arguments.top]
    env = dict(os.environ,
               TARGETS_ROOT=ROOT, TARGETS_WORK=arguments.work, TARGETS_TOP=arguments.top, TARGETS_MODE=mode,
               TARGETS_CORNER=corner, TARGETS_BLOCKS=" ".join(blocks), TARGETS_REPORT=report,
               TARGETS_NETLISTS=" ".join(f"{level} {os.path.abspath(path)}" for level, path in levels.items()),
               TARGETS_SPEF=spef or "")
    start = time.time()
    with open(os.path.join(work, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=work, env=env,
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    seconds = time.time() - start
    text = open(report).read() if os.path.exists(report) else ""
    slack = dict(re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.M))
    unannotated = re.search(r"^UNANNOTATED (\d+)", text, re.M)
    partial = re.search(r"^PARTIAL (\d+) (\d+)", text, re.M)
    if result.returncode != 0 or len(slack) != 2 or not unannotated or not partial:
        return mode, corner, None, f"sta stopped (exit {result.returncode}); see {work}/sta.log"
    copies = {name: int(count) for name, count in re.findall(r"^COPIES (\S+) (\d+)", text, re.M)}
    owners = {}
    for check, owner, value, endpoint in re.findall(r"^WORST (setup|hold) (\S+) (\S+) (\S+)$", text, re.M):
        owners.setdefault(owner, {})[check] = (float(value), endpoint)
    violations = dict(re.findall(r"^VIOLATIONS (setup|hold) (\d+)$", text, re.M))
    if len(violations) != 2:
        return mode, corner, None, f"no count of failing endpoints in {report}"
    return mode, corner, {"setup": float(slack["setup"]), "hold": float(slack["hold"]), "copies": copies,
                          "unannotated": int(unannotated.group(1)), "partial": int(partial.group(1)),
                          "loads": int(partial.group(2)), "seconds": seconds, "owners": owners,
                          "violations": {check: int(count) for check, count in violations.items()}}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rmu_top", help="the level to time; a partition alone for a test")
    parser.add_argument("--signoff", default="build/signoff",
                        help="folder holding LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef of each level")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST")
    parser.add_argument("--no-spef", action="store_true", help="no parasitics, for a smoke test before routing")
    parser.add_argument("--work", default=None)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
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

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    unknown = [name for name in modes + corners if name not in MODES + tuple(CORNERS)]
    if unknown:
        print(f"FAIL  {label}: cannot run (no mode or corner {unknown[0]})")
        sys.exit(1)

    failures = []
    spefs = {}
    for corner in corners:
        if arguments.no_spef:
            spefs[corner] = None
            continue
        start = time.time()
        spefs[corner], outcome = parasitics(arguments, levels, corner)
        if spefs[corner] is None:
            print(f"FAIL  {label}: cannot run ({outcome})")
            sys.exit(1)
        print(f"      {CORNERS[corner]}: {outcome}, {time.time() - start:.0f} s")

    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            results = list(pool.map(lambda run: session(arguments, levels, *run, spefs[run[1]]), runs))
        except subprocess.TimeoutExpired as error:
            print(f"FAIL  {label}: cannot run (sta took over {error.timeout} s)")
            sys.exit(1)

    figures = []
    for mode, corner, found, reason in results:
        if found is None:
            failures.append(f"{mode}/{corner}: {reason}")
            continue
        print(f"      {mode}/{corner}: setup {found['setup']:.1f} ps, hold {found['hold']:.1f} ps, "
              f"{found['unannotated']} loaded nets without parasitics, {found['partial']} partly annotated "
              f"({found['loads']} loads without), copies {found['copies']}, {found['seconds']:.0f} s")
        print(f"      {mode}/{corner}: {found['violations']['setup']} setup and {found['violations']['hold']} hold "
              f"endpoints fail")
        for owner, checks in sorted(found["owners"].items()):
            print(f"      {mode}/{corner}: worst within 100 ps in {owner}: "
                  + ", ".join(f"{check} {value:.1f} ps at {endpoint}" for check, (value, endpoint) in sorted(checks.items())))
        figures.append(f"{mode}/{corner} {found['setup']:.1f}/{found['hold']:.1f}")
        for check in ("setup", "hold"):
            if found[check] < 0:
                failures.append(f"{check} {found[check]:.1f} ps in {mode}/{corner}")
        if arguments.top == "rmu_top" and found["copies"] != BLOCKS:
            failures.append(f"{mode}/{corner}: blocks {found['copies']}, wants {BLOCKS}")
        if not arguments.no_spef and found["unannotated"] + found["partial"] != 0:
            failures.append(f"{mode}/{corner}: {found['unannotated'] + found['partial']} loaded nets without parasitics")

    note = "; no parasitics, a smoke test only" if arguments.no_spef else ""
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {label}: worst setup/hold in ps {', '.join(figures) or 'unknown'} (at least 0)"
          + (f"; {'; '.join(failures)}" if failures else "") + note)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
