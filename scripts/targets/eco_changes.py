#!/usr/bin/env python3
import argparse
import os
import sys

# Outside OpenROAD, run again under its Python.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import load  # noqa: E402

# TARGET
# At most this share of a level's instances may be added, removed, resized
# or moved by an ECO. The base is the start database's instances without
# filler and tap cells, which the netlist does not hold. Filler cells are
# taken out and put back by every ECO round, so they are never counted; a
# tap that changes is counted.
LIMIT_PCT = 3.0
LEVELS = ("rmu_slice", "rmu_walker", "rmu_top")


def is_fill(master):
    name = master.getName()
    return master.getType() == "CORE_SPACER" or name.startswith("FILLER") or name.startswith("DECAP")


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def survey(block):
    """{name: (master, x, y, orientation, tap)} of every instance but fill"""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        if not inst.isPlaced():
            raise RuntimeError(f"{inst.getName()} in {block.getName()} is not placed")
        x, y = inst.getLocation()
        found[inst.getName()] = (master.getName(), x, y, inst.getOrient(), is_tap(master))
    return found


def compare(start, final):
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = []
    moved = []
    for name in sorted(set(start) & set(final)):
        before, after = start[name], final[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:4] != after[1:4]:
            moved.append(name)
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("start", help="the level's database before the ECO")
    parser.add_argument("final", help="the level's database after the ECO")
    parser.add_argument("--list", type=int, default=5, help="names shown of each kind of change")
    args = parser.parse_args()

    try:
        start_block = load(args.start)
        final_block = load(args.final)
        for block, path in ((start_block, args.start), (final_block, args.final)):
            if block.getName() != args.level:
                raise RuntimeError(f"{path} holds {block.getName()}, not {args.level}")
        start = survey(start_block)
        final = survey(final_block)
    except Exception as error:
        print(f"FAIL  ECO changes of {args.level}: cannot run ({error})")
        sys.exit(1)

    base = sum(1 for entry in start.values() if not entry[4])
    if base == 0:
        print(f"FAIL  ECO changes of {args.level}: cannot run ({args.start} holds no cells)")
        sys.exit(1)

    changes = compare(start, final)
    for kind, names in changes.items():
        taps = sum(1 for name in names if (final.get(name) or start.get(name))[4])
        shown = ", ".join(names[:args.list]) + (", ..." if len(names) > args.list else "")
        print(f"      {kind}: {len(names)}" + (f" ({taps} taps)" if taps else "") + (f": {shown}" if names else ""))

    total = sum(len(names) for names in changes.values())
    share = 100.0 * total / base
    verdict = "FAIL" if share > LIMIT_PCT else "PASS"
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    print(f"{verdict}  ECO changes of {args.level}: {total} of {base} instances changed, {share:.2f}% "
          f"(at most {LIMIT_PCT:g}%): {counts}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
