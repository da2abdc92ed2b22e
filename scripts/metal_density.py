#!/usr/bin/env python3
"""Metal density of a block's GDS, per layer over its outline, macros included.

The kit's global limits (35 to 60% for Metal1 to Metal5, 25 to 70% for TopMetal1 and 2) apply
after fill at the top level. The block has no fill, so these figures are the top's input.
"""
import sys

import klayout.db as db

LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    area = outline.width() * outline.height()
    print(f"{path}: top cell {top.name}, outline {outline.width():.2f} x {outline.height():.2f} um")
    print("layer        drawn um2        density")
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"{name:10} {'no shapes':>14}")
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        drawn = region.area() * layout.dbu * layout.dbu
        print(f"{name:10} {drawn:14.0f} {100 * drawn / area:12.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: metal_density.py GDS")
    main(sys.argv[1])
