#!/usr/bin/env python3
import os
import re
import sys

# Outside OpenROAD, run again under its Python.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

# TARGETS
SLVT_MAX_PCT = 25.0
HOLD_MAX_PCT = {"rmu_slice": 10.0, "rmu_walker": 8.0, "rmu_top": 8.0}
UTILIZATION_PCT = {"rmu_slice": 52.0, "rmu_walker": 54.0}
# The final utilization may differ from the target by this much either way.
# A database that is not routed yet still lacks the tree and hold repair, so
# only the upper bound holds there.
UTILIZATION_BAND = 1.0

# repair_timing -hold names each buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"(?:^|[/.|])hold\d+$")


def kind(master):
    """fill, decap, tap, macro or cell"""
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    return "cell"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def survey(block):
    """Counts and areas of one level's own instances, by kind."""
    dbu = block.getDbUnitsPerMicron()
    counts = {"fill": 0, "decap": 0, "tap": 0, "macro": 0, "cell": 0}
    areas = dict.fromkeys(counts, 0.0)
    slvt = 0
    hold = 0
    hold_area = 0.0
    unplaced = 0
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        what = kind(master)
        counts[what] += 1
        areas[what] += area_um2(master, dbu)
        if not inst.isPlaced():
            unplaced += 1
        if what == "macro":
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
        if what != "cell":
            continue
        if master.getName().endswith("_SL"):
            slvt += 1
        if HOLD_NAME.search(inst.getName()):
            hold += 1
            hold_area += area_um2(master, dbu)
    core = block.getCoreArea()
    return {
        "counts": counts,
        "areas": areas,
        "slvt": slvt,
        "hold": hold,
        "hold_area": hold_area,
        "unplaced": unplaced,
        "blocks": blocks,
        "core_um2": core.dx() * core.dy() / dbu / dbu,
        "routed": any(net.getWire() is not None for net in block.getNets() if not net.isSpecial()),
    }


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in HOLD_MAX_PCT:
        sys.exit("usage: cell_mix.py rmu_slice|rmu_walker|rmu_top DATABASE.odb")
    level, path = sys.argv[1], sys.argv[2]
    try:
        block = load(path)
        found = survey(block)
    except Exception as error:
        print(f"FAIL  cell mix of {level}: cannot run ({error})")
        sys.exit(1)

    cells = found["counts"]["cell"]
    cell_area = found["areas"]["cell"]
    if block.getName() != level or cells == 0 or found["core_um2"] == 0 or found["unplaced"]:
        print(f"FAIL  cell mix of {level}: cannot run ({path} holds {block.getName()} with {cells} cells, "
              f"{found['unplaced']} unplaced)")
        sys.exit(1)

    failures = []
    slvt_pct = 100.0 * found["slvt"] / cells
    if slvt_pct > SLVT_MAX_PCT:
        failures.append("SLVT")
    hold_pct = 100.0 * found["hold_area"] / cell_area
    if hold_pct >= HOLD_MAX_PCT[level]:
        failures.append("hold buffers")
    figures = [f"SLVT {slvt_pct:.1f}% of {cells} cells (at most {SLVT_MAX_PCT:g})",
               f"hold buffers {hold_pct:.2f}% of cell area, {found['hold']} cells (under {HOLD_MAX_PCT[level]:g})"]

    # Standard cells with taps, buffers and the clock tree, and the macros, over the core
    used = found["areas"]["cell"] + found["areas"]["tap"] + found["areas"]["macro"]
    utilization = 100.0 * used / found["core_um2"]
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        high = utilization > target + UTILIZATION_BAND
        low = found["routed"] and utilization < target - UTILIZATION_BAND
        if high or low:
            failures.append("utilization")
        bounds = f"{target:g} +/- {UTILIZATION_BAND:g}" if found["routed"] else \
            f"at most {target + UTILIZATION_BAND:g}, not routed yet"
        figures.append(f"utilization {utilization:.1f}% ({bounds})")
    else:
        figures.append(f"utilization {utilization:.1f}% (set by the partitions)")

    print(f"      {path}: {found['counts']['tap']} taps, {found['counts']['fill']} fill, "
          f"{found['counts']['decap']} decap, {found['counts']['macro']} macros, cell area {cell_area:.1f} um2, "
          f"core {found['core_um2']:.1f} um2, {'routed' if found['routed'] else 'not routed'}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  cell mix of {level}: " + ", ".join(figures)
          + (f"; missed: {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
