#!/usr/bin/env python3
# ============================================================================
# check_gds.py - read-back of the hand-off stream
# ============================================================================
"""The stream must hold one top cell, named as the block, whose outline is
the abstract's, and no shape on the layers left to the chip."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--free-layer", type=int, action="append", default=[],
                        help="GDS layer number that must hold no shape")
    arguments = parser.parse_args()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(arguments.lef).read(), re.M)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]

    failures = []
    if not size:
        failures.append(f"{arguments.lef} gives no size")
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected [{arguments.top}]")
    else:
        box = layout.top_cell().bbox()
        outline = (box.left, box.bottom, box.right, box.top)
        if size and outline != (0, 0, round(float(size[1]) / layout.dbu), round(float(size[2]) / layout.dbu)):
            failures.append(f"outline {layout.top_cell().dbbox()} differs from the abstract's {size[1]} by {size[2]} um")
    for number in arguments.free_layer:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            shapes = sum(1 for _ in layout.top_cell().begin_shapes_rec(index).each()) if tops else 0
            if shapes:
                failures.append(f"{shapes} shapes on layer {info.layer}/{info.datatype}, which is left to the chip")
    for failure in failures:
        print(f"views-check: FAIL {failure}")
    if failures:
        return 1
    print(f"views-check: stream with top cell {arguments.top} of {size[1]} by {size[2]} um, "
          f"{layout.cells()} cells, {len(layout.layer_infos())} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
