#!/usr/bin/env python3
# Shape on TopMetal2 in the GDS

import sys

import klayout.db as kdb

# TopMetal2 drawing in the kit's GDS layer map
TOP_METAL2 = (134, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: topmetal2_shape.py GDS")
    gds = sys.argv[1]

    # Read the layout and find its top cell
    print(f"Reading {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]

    # Add a 10 um square in the middle of the top cell
    box = top.bbox()
    size = int(10 / layout.dbu)
    left = box.center().x - size // 2
    bottom = box.center().y - size // 2
    layer = layout.layer(*TOP_METAL2)
    top.shapes(layer).insert(kdb.Box(left, bottom, left + size, bottom + size))
    print(f"Added a TopMetal2 square to {top.name} at ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f}) um")

    layout.write(gds)
    print(f"Wrote {gds}")


if __name__ == "__main__":
    main()
