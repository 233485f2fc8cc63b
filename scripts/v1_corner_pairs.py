#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# v1_corner_pairs.py: routed V1 cuts diagonal to a cell's own V1 cuts
# ----------------------------------------------------------------------------

"""List each routed V1 cut that stands diagonally to a standard cell's own V1
cut, closer than 23 nm corner to corner and not facing it in x or y.

Usage: $PYTHON_EXE v1_corner_pairs.py GDS

A diagnostic query of the whole GDS, used to find where the deck's V1.S.2
markers come from and how many such places the layout holds outside the
deck's sampled windows. It is no sign-off check and no make target runs it:
drc in the sign-off run stands. It does not test the M2 end-caps, so it can
list a pair that the deck accepts. Exit status 0 whatever it finds, 2 when
the GDS cannot be read or holds no V1.
"""

import collections
import math
import sys

import klayout.db as db

V1 = (21, 0)
LIMIT_UM = 0.023


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    dbu = layout.dbu
    layer = layout.find_layer(*V1)
    if layer is None:
        print("v1_corner_pairs: no V1 layer in the GDS")
        sys.exit(2)
    cell_cuts, routed = [], []
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        name = shapes.cell().name
        if name.startswith("VIA") or name == top.name:
            routed.append(box)
        else:
            cell_cuts.append((box, name))
        shapes.next()
    if not cell_cuts or not routed:
        print("v1_corner_pairs: no V1 cuts found")
        sys.exit(2)
    print(f"v1_corner_pairs: {len(cell_cuts)} cell cuts, {len(routed)} routed cuts")

    grid = int(0.2 / dbu)
    buckets = collections.defaultdict(list)
    for box in routed:
        buckets[(box.left // grid, box.bottom // grid)].append(box)
    limit = LIMIT_UM / dbu
    pairs = collections.defaultdict(list)
    for box, name in cell_cuts:
        gx, gy = box.left // grid, box.bottom // grid
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for other in buckets.get((gx + i, gy + j), ()):
                    dx = max(other.left - box.right, box.left - other.right)
                    dy = max(other.bottom - box.top, box.bottom - other.top)
                    if dx > 0 and dy > 0 and math.hypot(dx, dy) < limit:
                        pairs[name].append((box.left * dbu, box.bottom * dbu,
                                            dx * dbu * 1000, dy * dbu * 1000))
    total = sum(len(found) for found in pairs.values())
    print(f"v1_corner_pairs: {total} pairs")
    for name, found in sorted(pairs.items()):
        for x, y, dx, dy in found:
            print(f"  {name} cut at ({x:.3f}, {y:.3f}) um, routed cut {dx:.0f} nm off in x, {dy:.0f} nm in y")


if __name__ == "__main__":
    main()
