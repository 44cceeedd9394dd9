#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "targets", "port_skew.tcl")

# The specification's window on ASAP7: 5% of the clock's period, and never
# under 30 ps, either side of the mean arrival
WINDOW_SHARE = 0.05
WINDOW_FLOOR_PS = 30.0
MODES = ("func", "shift")
# Corner names and the file names of their parasitics, as the signoff run writes them
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PARTITIONS = ("rmu_slice", "rmu_walker")


def block_libs(arguments, corner):
    return [os.path.abspath(f"{arguments.flow}/{name}/results/asap7/{name}/{arguments.variant}/{name}_{corner}.lib")
            for name in PARTITIONS]


def session(arguments, mode, corner):
    """Runs one openroad session and returns (mode, corner, figures or None, reason)."""
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "skew.txt")
    if os.path.exists(report):
        os.remove(report)
    spef = os.path.join(arguments.spef_dir, f"{CORNERS[corner]}.spef")
    if not os.path.isfile(spef):
        return mode, corner, None, f"no parasitics {spef}"
    env = dict(os.environ,
               TARGETS_ROOT=ROOT, TARGETS_WORK=arguments.work, TARGETS_LEVEL=arguments.level,
               TARGETS_MODE=mode, TARGETS_CORNER=corner, TARGETS_DB=os.path.abspath(arguments.db),
               TARGETS_SPEF=os.path.abspath(spef), TARGETS_REPORT=report,
               TARGETS_BLOCK_LIBS=" ".join(block_libs(arguments, corner)) if arguments.level == "rmu_top" else "")
    with open(os.path.join(work, "skew.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                cwd=work, env=env, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    text = open(report).read() if os.path.exists(report) else ""
    summary = re.search(r"^SUMMARY inputs (\d+) outputs (\d+) registers (\d+) unmeasured (\d+)$", text, re.M)
    if result.returncode != 0 or not summary:
        return mode, corner, None, f"openroad stopped (exit {result.returncode}); see {work}/skew.log"
    clocks = {name: float(period) for name, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\S+)$", text, re.M)}
    edges = {name: float(edge) for name, _, edge in re.findall(r"^CLOCK (\S+) (\S+) (\S+)$", text, re.M)}
    everyone = {name: (int(count), float(mean) - edges.get(name, 0.0))
                for name, count, mean in re.findall(r"^ALL (\S+) (\d+) (\S+)$", text, re.M)}
    registers = {}
    for name, clock, early, late, sides in re.findall(r"^REGISTER (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        if clock not in clocks:
            return mode, corner, None, f"register {name} on clock {clock}, which is not listed"
        registers.setdefault(clock, []).append(((float(early) + float(late)) / 2 - edges[clock], name, sides))
    missing = [clock for clock in registers if clock not in everyone]
    if missing:
        return mode, corner, None, f"no mean arrival on {missing[0]}"
    counted = sum(len(group) for group in registers.values())
    unmeasured = int(summary.group(4))
    if counted + unmeasured != int(summary.group(3)):
        return mode, corner, None, f"{int(summary.group(3))} port registers listed, {counted + unmeasured} read"
    return mode, corner, {"clocks": clocks, "registers": registers, "unmeasured": unmeasured, "all": everyone,
                          "inputs": int(summary.group(1)), "outputs": int(summary.group(2))}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=PARTITIONS + ("rmu_top",))
    parser.add_argument("db")
    parser.add_argument("--spef-dir", required=True, help="folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--flow", default="build/flow", help="flow folder with the partitions' Liberty, for the top")
    parser.add_argument("--variant", default="base", help="the flow variant of the partitions' Liberty (b0 for B0)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work or f"build/targets/port_skew/{arguments.level}")
    label = f"port-register skew of {arguments.level}"

    missing = [path for path in [arguments.db] + (block_libs(arguments, "slow") if arguments.level == "rmu_top" else [])
               if not os.path.isfile(path)]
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
    worst = (None, "")
    for mode, corner, found, reason in results:
        if found is None:
            failures.append(f"{mode}/{corner}: {reason}")
            continue
        if not found["registers"]:
            failures.append(f"{mode}/{corner}: no port register found")
        if found["unmeasured"]:
            failures.append(f"{mode}/{corner}: {found['unmeasured']} port registers without a clock arrival")
        for clock, group in sorted(found["registers"].items()):
            window = max(WINDOW_SHARE * found["clocks"][clock], WINDOW_FLOOR_PS)
            count, mean = found["all"][clock]
            arrivals = sorted(group)
            early, late = arrivals[0], arrivals[-1]
            mean_ports = sum(arrival for arrival, _, _ in arrivals) / len(arrivals)
            deviation = max(mean - early[0], late[0] - mean)
            over = sum(1 for arrival, _, _ in arrivals if abs(arrival - mean) > window)
            print(f"      {mode}/{CORNERS[corner]}/{clock}: {len(arrivals)} port registers from {mean_ports:.1f} ps "
                  f"on average, spread {late[0] - early[0]:.1f} ps; earliest {early[1]} at {early[0]:.1f} ps "
                  f"({early[2]}), latest {late[1]} at {late[0]:.1f} ps ({late[2]}); mean of all {count} registers "
                  f"{mean:.1f} ps; furthest {deviation:.1f} ps from it, {over} outside {window:.0f} ps")
            if over:
                failures.append(f"{mode}/{CORNERS[corner]}/{clock}: {deviation:.1f} ps from the mean "
                                f"(at most {window:.0f}), {over} of {len(arrivals)} port registers outside")
            if worst[0] is None or deviation - window > worst[0]:
                worst = (deviation - window, f"{deviation:.1f} ps in {mode}/{CORNERS[corner]}/{clock} "
                                             f"(window {window:.0f} ps)")

    notes = []
    if len(runs) < len(MODES) * len(CORNERS):
        notes.append(f"only {', '.join(f'{mode}/{CORNERS[corner]}' for mode, corner in runs)}")
    note = "".join(f"; {text}" for text in notes)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {label}: furthest from the mean {worst[1] or 'unknown'}"
          + (f"; {'; '.join(failures)}" if failures else "") + note)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
