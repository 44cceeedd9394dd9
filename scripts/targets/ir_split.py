#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# The drops of a partition and of the top add up at the partition's cells.
RAIL_MAX_PCT = 3.0
LEVELS = ("rmu_slice", "rmu_walker", "rmu_top")


def drops(path):
    """{rail: percent} from one level's signoff report, and its worst figure."""
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    report = json.load(open(path))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise RuntimeError(f"{path} has no figure ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if not value:
            raise RuntimeError(f"{path}: cannot read {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise RuntimeError(f"{path} names no rail under the check ir")
    if abs(max(rails.values()) - worst) > 1e-3 * max(1.0, worst):
        raise RuntimeError(f"{path}: the worst rail {max(rails.values()):g}% is not the figure {worst:g}%")
    return rails, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff",
                        help="folder holding LEVEL/report.json of each level's signoff run")
    arguments = parser.parse_args()

    found = {}
    try:
        for level in LEVELS:
            found[level] = drops(os.path.join(arguments.reports, level, "report.json"))
    except (RuntimeError, ValueError, OSError) as error:
        print(f"FAIL  IR drop over the levels: cannot run ({error})")
        sys.exit(1)

    for level, (rails, verdict) in found.items():
        print(f"      {level}: " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items()))
              + f" (signoff {verdict})")

    # Each rail of the top, with the worse partition's drop on the rail of the same name
    top = found["rmu_top"][0]
    sums = {}
    failures = []
    for rail, value in sorted(top.items()):
        partitions = [found[level][0].get(rail) for level in LEVELS[:2]]
        if None in partitions:
            failures.append(f"{rail} has no drop in {LEVELS[partitions.index(None)]}")
            continue
        sums[rail] = value + max(partitions)
        if sums[rail] > RAIL_MAX_PCT:
            failures.append(f"{rail} {sums[rail]:.3f}%")
    for level in LEVELS[:2]:
        for rail in sorted(set(found[level][0]) - set(top)):
            failures.append(f"{rail} of {level} has no rail in rmu_top")

    figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in sums.items())
    verdict = "FAIL" if failures or not sums else "PASS"
    print(f"{verdict}  IR drop over the levels: top and partition together {figures or 'unknown'} "
          f"(at most {RAIL_MAX_PCT:g}% a rail)" + (f"; {'; '.join(failures)}" if failures else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
