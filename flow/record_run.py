import argparse
import csv
import json
import os
import re
import shutil

COLUMNS = ["run", "level", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "overflow",
           "drc", "cell_area_um2", "cells", "utilization_pct", "hold_within_5ps", "data_nets_70_90ps",
           "slvt_pct", "flops", "note"]


# The global router's last congestion table ends with a Total row whose last
# field is the overflow.
def overflow(log_path):
    total = ""
    for line in open(log_path, errors="replace"):
        match = re.match(r"Total\s+.*\s(\d+)\s*$", line)
        if match:
            total = match.group(1)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("level")
    parser.add_argument("--note", default="")
    parser.add_argument("--from", dest="source", help="folder of a kept run, in place of the level's build")
    args = parser.parse_args()

    work = f"build/flow/{args.level}"
    source = args.source or work
    figures = json.load(open(f"{source}/place.json"))
    row = {"run": args.run, "level": args.level, "stage": "place", "drc": "n/a at placement", "note": args.note}
    row.update({key: figures[key] for key in COLUMNS if key in figures})
    log = f"{source}/report.log" if args.source else f"{work}/logs/asap7/{args.level}/base/report.log"
    row["overflow"] = overflow(log) if os.path.exists(log) else "not run"

    table = "runs/runs.csv"
    rows = list(csv.DictReader(open(table))) if os.path.exists(table) else []
    rows = [old for old in rows if old["run"] != args.run] + [row]
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    if not args.source:
        shutil.copyfile(f"{work}/place.png", f"doc/images/{args.level}_place.png")
    print(", ".join(f"{key} {row.get(key, '')}" for key in COLUMNS[3:15]))


if __name__ == "__main__":
    main()
