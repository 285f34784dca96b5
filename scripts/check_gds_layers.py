#!/usr/bin/env python3
# GDS chip layer check

import sys
from pathlib import Path

import klayout.db as kdb

CHIP_LAYERS = ("TopVia2", "TopMetal2")


def fail(message):
    print(f"FAIL chip layers: {message}")
    sys.exit(1)


def layer_numbers(map_path):
    numbers = {}
    for line in Path(map_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit():
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    return numbers


def main():
    if len(sys.argv) != 3:
        fail("usage: check_gds_layers.py GDS LAYER_MAP")
    gds, map_path = sys.argv[1:]
    for path in (gds, map_path):
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    # Look up the chip's layers in the map
    numbers = layer_numbers(map_path)
    wanted = set()
    for name in CHIP_LAYERS:
        if name not in numbers:
            fail(f"{map_path} does not name {name}")
        wanted |= numbers[name]
    print(f"Chip layers {', '.join(CHIP_LAYERS)} are GDS layers {sorted(wanted)}")

    # Read the layout
    print(f"Reading {gds}")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    print(f"Top cell {top.name}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")

    # Count shapes on the chip's layers through the whole hierarchy
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in wanted:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = f"{shapes.cell().name} at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) um"
            count += 1
            shapes.next()
        if count:
            print(f"Layer {info.layer}/{info.datatype}: {count} shapes, first in {first}")
        found += count

    verdict = "PASS" if found == 0 else "FAIL"
    print(f"{verdict} chip layers: {found} shapes on {' or '.join(CHIP_LAYERS)} in {Path(gds).name}")
    sys.exit(0 if found == 0 else 1)


if __name__ == "__main__":
    main()
