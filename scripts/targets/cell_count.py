#!/usr/bin/env python3
import os
import sys

# Outside OpenROAD, run again under its Python.
try:
    import odb  # noqa: F401
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import load, survey  # noqa: E402

PLANNED_CELLS = 115000
# How far the total may lie from the plan either way, in percent
PLANNED_BAND_PCT = 10.0
PARTITIONS = ("rmu_slice", "rmu_walker")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_count.py SLICE.odb WALKER.odb TOP.odb")
    paths = dict(zip(PARTITIONS + ("rmu_top",), sys.argv[1:]))
    try:
        found = {}
        for level, path in paths.items():
            block = load(path)
            if block.getName() != level:
                raise RuntimeError(f"{path} holds {block.getName()}, not {level}")
            found[level] = survey(block)
    except Exception as error:
        print(f"FAIL  placed cells over all levels: cannot run ({error})")
        sys.exit(1)

    # Each hardened block counts once for every instance of it in the top.
    copies = found["rmu_top"]["blocks"]
    total = found["rmu_top"]["counts"]["cell"]
    parts = [f"rmu_top {total}"]
    for level in PARTITIONS:
        cells = found[level]["counts"]["cell"]
        total += copies.get(level, 0) * cells
        parts.append(f"{level} {copies.get(level, 0)} x {cells}")
    unplaced = sum(level["unplaced"] for level in found.values())

    low = PLANNED_CELLS * (1 - PLANNED_BAND_PCT / 100)
    high = PLANNED_CELLS * (1 + PLANNED_BAND_PCT / 100)
    passed = low <= total <= high and copies.get("rmu_slice") == 4 and copies.get("rmu_walker") == 1 and not unplaced
    print(f"{'PASS' if passed else 'FAIL'}  placed cells over all levels: {total} ({', '.join(parts)}; "
          f"{unplaced} unplaced), planned {PLANNED_CELLS} +/- {PLANNED_BAND_PCT:g}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
