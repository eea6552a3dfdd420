#!/usr/bin/env python3
# GDS read-back

import argparse
import re
import sys

import klayout.db as kdb

EDGE_SEAL = (39, 0)


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def die_of(def_file):
    units = None
    with open(def_file) as lines:
        for line in lines:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return kdb.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    fail(f"no UNITS and DIEAREA in {def_file}")


def main():
    parser = argparse.ArgumentParser(description="Read the chip GDS back and hold it to the final layout's die.")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the stream
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"{args.gds} has the top cells {', '.join(cell.name for cell in tops)}, not {args.top} alone")
    top = tops[0]

    # Hold the outline, and the seal ring's cell, to the die
    die = die_of(args.def_file)
    outline = top.dbbox()
    if outline != die:
        fail(f"{args.gds} spans {outline}, the die {die}")
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        fail(f"{args.gds} has no seal ring layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    rings = [instance for instance in top.each_inst()
             if not layout.cell(instance.cell_index).dbbox_per_layer(seal_layer).empty()]
    if len(rings) != 1 or rings[0].dbbox() != die:
        fail(f"{args.gds} has {len(rings)} seal ring cells, spanning "
             f"{', '.join(str(ring.dbbox()) for ring in rings)}, and not one spanning the die {die}")
    if layout.cells() < 2:
        fail(f"{args.gds} holds {layout.cells()} cells")

    name = args.gds.rsplit("/", 1)[-1]
    print(f"views: {name} read back, top {top.name}, {outline.width():.3f} x {outline.height():.3f} um as the die"
          f" and its seal ring cell {layout.cell(rings[0].cell_index).name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
