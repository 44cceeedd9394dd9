#!/usr/bin/env python3
import os
import sys

# Outside OpenROAD, run again under its Python.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

CHANNEL_MAX_UM = 12.0
PARTITIONS = {"rmu_slice": 4, "rmu_walker": 1}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: channels.py TOP.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"FAIL  top channels: cannot run ({path} is missing)")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  top channels: cannot run ({path} holds no block)")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    # Hardened blocks by master name
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS]
    counts = {name: sum(inst.getMaster().getName() == name for inst in blocks) for name in PARTITIONS}
    if counts != PARTITIONS or any(not inst.isPlaced() for inst in blocks):
        print(f"FAIL  top channels: cannot run ({path} has {counts} placed as hardened blocks, wants {PARTITIONS})")
        sys.exit(1)

    # Each block faces the nearest block east of it that shares some of its height.
    channels = []
    for west in blocks:
        a = west.getBBox()
        facing = [east for east in blocks if east is not west
                  and min(a.yMax(), east.getBBox().yMax()) > max(a.yMin(), east.getBBox().yMin())
                  and east.getBBox().xMin() + east.getBBox().xMax() > a.xMin() + a.xMax()]
        if not facing:
            continue
        east = min(facing, key=lambda inst: inst.getBBox().xMin())
        width = (east.getBBox().xMin() - a.xMax()) / dbu
        channels.append((width, west.getName(), east.getName(),
                         west.getMaster().getName() == east.getMaster().getName() == "rmu_slice"))
        print(f"      {west.getName()} to {east.getName()}: {width:.2f} um")

    columns = len({inst.getBBox().xMin() for inst in blocks if inst.getMaster().getName() == "rmu_slice"})
    slice_channels = [entry for entry in channels if entry[3]]
    wide = [entry for entry in channels if not 0 < entry[0] <= CHANNEL_MAX_UM]
    passed = columns == 2 and len(slice_channels) == 2 and not wide
    widest = max(channels) if channels else (float("nan"), "-", "-", False)
    print(f"{'PASS' if passed else 'FAIL'}  top channels: widest {widest[0]:.2f} um between {widest[1]} and "
          f"{widest[2]} (at most {CHANNEL_MAX_UM:g}), {len(channels)} channels, {columns} slice columns"
          + (f"; over or closed: {', '.join(f'{entry[0]:.2f} um east of {entry[1]}' for entry in wide)}" if wide else ""))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
