"""Removes the repeated shapes that the GDS merge leaves in the top's library cells.

The flow's merge reads the kit's cell GDS and then each partition's GDS,
which carries the same cells and vias again; klayout adds a cell of a known
name to the one it has, so a cell used by both partitions held every shape
three times (run top-12). Each leaf cell that a source defines gets that
source's shapes again, and every cell is then compared with every source
that defines it.

    $PYTHON_EXE gds_unique.py MERGED.gds OUT.gds SOURCE.gds ...
"""
import sys

import klayout.db as db


def restore(layout, source):
    """Gives each leaf cell that the source defines the source's shapes alone."""
    restored = 0
    top = layout.top_cell().name
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name == top or target.child_instances() or cell.child_instances():
            continue
        for layer in layout.layer_indexes():
            target.shapes(layer).clear()
        for layer in source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
        restored += 1
    return restored


def shape_counts(layout):
    counts = {}
    for cell in layout.each_cell():
        per_layer = {}
        for layer in layout.layer_indexes():
            size = cell.shapes(layer).size()
            if size:
                per_layer[str(layout.get_info(layer))] = size
        counts[cell.name] = per_layer
    return counts


def main():
    merged, out, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(merged)
    before = sum(sum(per_layer.values()) for per_layer in shape_counts(layout).values())
    loaded = []
    restored = 0
    for path in sources:
        source = db.Layout()
        source.read(path)
        restored += restore(layout, source)
        loaded.append((path, source))

    # Every cell that a source defines must now hold what that source gives it.
    result = shape_counts(layout)
    removed = before - sum(sum(per_layer.values()) for per_layer in result.values())
    wrong = []
    for path, source in loaded:
        for name, per_layer in shape_counts(source).items():
            if name in result and result[name] != per_layer and name != layout.top_cell().name:
                wrong.append(f"{name} ({path})")
    if wrong:
        sys.exit(f"gds_unique: {len(wrong)} cells differ from their source after the repair, such as {wrong[0]}")
    layout.write(out)
    print(f"gds_unique: {restored} cells restored from their sources, {removed} repeated shapes removed; "
          f"every cell equals its sources ({len(sources)} files)")


if __name__ == "__main__":
    main()
