#!/usr/bin/env python3
# Chip fill for SG13G2

import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as kdb

FILL = 22
TEXT = 25
NO_METAL_FILL = (160, 0)
GRID = 0.005

# Fill squares snap to the drawing grid after KLayout fits them to each free polygon, which moves
# a square by up to 2 nm, so every spacing below carries this much more.
SLACK = 0.005

# Metal passes, each a square side and pitch in um. Metal2 and Metal3 leave only narrow gaps over
# the standard cells, so the passes there run down to the smallest square at the closest pitch.
# Metal2 gets the same in the open, since its global density is the lowest. Elsewhere a sparser
# pattern keeps each layer's global density clear of its 60% ceiling.
DENSE = [(3.0, 3.43), (2.0, 2.43), (1.5, 1.93), (1.0, 1.43)]
SPARSE = [(2.0, 3.0), (1.0, 1.43)]
OPEN = [(3.0, 4.5), (1.0, 1.43)]
TOP_SQUARES = [(5.0, 8.5)]


class Metal:
    def __init__(self, name, layer, space, width, cells, open_area):
        self.name, self.layer, self.space = name, layer, space
        self.width = width
        self.passes = {"cells": cells, "open": open_area}


# Spacing to drawn metal and between fill: MnFil.c and MnFil.b, TMnFil.c and TMnFil.b.
# Square sides: MnFil.a1 and MnFil.a2, TMnFil.a and TMnFil.a1.
METALS = [
    Metal("Metal1", 8, 0.42, (1.0, 5.0), [], OPEN),
    Metal("Metal2", 10, 0.42, (1.0, 5.0), DENSE, DENSE),
    Metal("Metal3", 30, 0.42, (1.0, 5.0), DENSE, OPEN),
    Metal("Metal4", 50, 0.42, (1.0, 5.0), SPARSE, OPEN),
    Metal("Metal5", 67, 0.42, (1.0, 5.0), SPARSE, OPEN),
    Metal("TopMetal1", 126, 3.0, (5.0, 10.0), TOP_SQUARES, TOP_SQUARES),
    Metal("TopMetal2", 134, 3.0, (5.0, 10.0), TOP_SQUARES, TOP_SQUARES),
]

# Activ and GatPoly tile, 5 um square. GatPoly stays 0.405 um inside the tile edge and Activ
# 0.215 um, so that tiles side by side keep GFil.c (0.8) and AFil.b (0.42).
FRONT_TILE = 5.0
FRONT_POLY = (0.405, 0.405, 4.595, 3.0)
FRONT_ACTIV = (0.215, 3.5, 4.785, 4.785)

# Front-end layers that fill keeps away from, with the largest distance any rule asks:
# AFil.c, AFil.d, AFil.e, AFil.i, GFil.d, GFil.e and GFil.f
FRONT_OBSTACLES = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                   (31, 0), (32, 0), (46, 21)]
FRONT_SPACE = 1.5

# Every fill keeps 5 um from the seal ring's inner edge, since Seal.b asks 4.9 um from Activ to the
# ring's metal
SEAL_MARGIN = 5.0
EDGE_SEAL = (39, 0)

# Cells that draw only these and metal are the router's vias
VIA_LAYERS = [19, 29, 49, 66, 125, 133]

# Cells taller than this are pads, pad fillers, corners, bond pads and macros
BLOCK_HEIGHT = 10.0

state = {}


def step(message):
    print(f"fill: {message}", flush=True)


def units(value):
    return int(round(value / state["dbu"]))


def on_grid(value):
    grid = units(GRID)
    return int(math.ceil(units(value) / grid)) * grid


class FillError(Exception):
    pass


def check_tables():
    """Refuse a pattern that would break the kit's width or spacing rules."""
    for metal in METALS:
        low, high = metal.width
        for side, pitch in metal.passes["cells"] + metal.passes["open"]:
            if not low <= side <= high:
                raise FillError(f"{metal.name} square of {side} um is outside {low} to {high} um")
            if pitch - side < metal.space + 2 * SLACK - 1e-9:
                raise FillError(f"{metal.name} pitch of {pitch} um leaves under {metal.space} um between squares")

    # GFil.a, GFil.b, GFil.c and AFil.a, AFil.a1, AFil.b
    shapes = [("GatPoly", FRONT_POLY, 0.7, 5.0, 0.8), ("Activ", FRONT_ACTIV, 1.0, 5.0, 0.42)]
    for name, box, narrowest, widest, space in shapes:
        left, bottom, right, top = box
        if not (narrowest <= min(right - left, top - bottom) and max(right - left, top - bottom) <= widest):
            raise FillError(f"the {name} fill shape is outside {narrowest} to {widest} um")
        if 2 * min(left, bottom, FRONT_TILE - right, FRONT_TILE - top) < space + 2 * SLACK - 1e-9:
            raise FillError(f"{name} fill in tiles side by side is closer than {space} um")


def layer_shapes(layout, top, layers, box):
    """Shapes of the layers that touch the box. The streamed wires carry their net names as
    properties, which keep overlapping shapes apart in a merge, so the region is built without."""
    region = kdb.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, box))
    region.merge()
    return region


def metal_layers(layout, number):
    """Every datatype of a metal but its text, so that pins, slits and no-fill marks count as obstacles."""
    found = [(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())
             if info.layer == number and info.datatype != TEXT]
    return found + [NO_METAL_FILL]


def fill_area(layout, top):
    """The die inside the seal ring, less the margin; the die box less it where there is no ring."""
    seal = layer_shapes(layout, top, [EDGE_SEAL], top.bbox())
    inside = seal.holes() if not seal.is_empty() else kdb.Region(top.bbox())
    if inside.is_empty():
        raise FillError("the seal ring encloses nothing")
    return inside.sized(-units(SEAL_MARGIN))


def outlines(layout, top):
    """Cell outlines: every placed cell, the standard cells among them, and each layer's blocks that draw on it."""
    wiring = {metal.layer for metal in METALS} | set(VIA_LAYERS)
    kinds = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        drawn = {layout.get_info(layer).layer for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        if EDGE_SEAL[0] in drawn or drawn <= wiring:
            continue
        kinds[index] = (cell.dbbox().height() > BLOCK_HEIGHT, drawn)
    if not kinds:
        raise FillError("the top cell places no cells")
    every, cells, blocks = kdb.Region(), kdb.Region(), {metal.name: kdb.Region() for metal in METALS}
    for instance in top.each_inst():
        kind = kinds.get(instance.cell_index)
        if kind is None:
            continue
        tall, drawn = kind
        box = instance.bbox()
        every.insert(box)
        if not tall:
            cells.insert(box)
            continue
        for metal in METALS:
            if metal.layer in drawn:
                blocks[metal.name].insert(box)
    every.merge()
    cells.merge()
    keepout = {"front": every.sized(units(FRONT_SPACE)), "Metal1": every.sized(units(METALS[0].space + SLACK))}
    for metal in METALS[1:]:
        keepout[metal.name] = blocks[metal.name].merged().sized(units(metal.space + SLACK))
    return keepout, cells


def make_fill_cells(layout):
    cells = {}
    for metal in METALS:
        for side in sorted({side for passes in metal.passes.values() for side, _ in passes}):
            cell = layout.create_cell(f"fill_{metal.name.lower()}_{int(round(side * 1000))}")
            cell.shapes(layout.layer(metal.layer, FILL)).insert(kdb.Box(0, 0, units(side), units(side)))
            cells[(metal.name, side)] = cell.cell_index()
    front = layout.create_cell("fill_activ_gatpoly")
    front.shapes(layout.layer(5, FILL)).insert(kdb.Box(*map(units, FRONT_POLY)))
    front.shapes(layout.layer(1, FILL)).insert(kdb.Box(*map(units, FRONT_ACTIV)))
    cells["front"] = front.cell_index()
    return cells


def place(region, cell_index, footprint, pitch, shape):
    """KLayout's fill of one region, snapped to the grid: (arrays, the shapes that they cover)."""
    layout = state["layout"]
    scratch = layout.create_cell("scratch")
    scratch.fill_region(region, cell_index, footprint, kdb.Vector(units(pitch), 0), kdb.Vector(0, units(pitch)),
                        None, None, kdb.Vector(), None, kdb.Box())
    grid = units(GRID)
    arrays, covered, footprints, count = [], kdb.Region(), kdb.Region(), 0
    for instance in scratch.each_inst():
        array = instance.cell_inst
        if any(value % grid for value in (array.a.x, array.a.y, array.b.x, array.b.y)):
            raise FillError("a fill array steps off the grid")
        shift = array.trans.disp
        x, y = round(shift.x / grid) * grid, round(shift.y / grid) * grid
        columns, rows = (array.na, array.nb) if array.is_regular_array() else (1, 1)
        arrays.append((cell_index, x, y, array.a.x, array.a.y, array.b.x, array.b.y, columns, rows))
        for i in range(columns):
            for j in range(rows):
                move = kdb.Vector(x + i * array.a.x + j * array.b.x, y + i * array.a.y + j * array.b.y)
                covered.insert(shape.moved(move))
                footprints.insert(footprint.moved(move))
                count += 1
    scratch.delete()

    # Stop on overlapping footprints, which would put fill shapes closer than the rules allow
    if footprints.merged().area() != count * footprint.area():
        raise FillError("fill footprints overlap")
    return arrays, covered


def fill_tile(tile):
    """All fill of one tile, as arrays of fill cells, and the area of each layer's fill."""
    layout, top = state["layout"], state["top"]
    box = kdb.Box(*tile)
    arrays, areas = [], {}

    # Fill each metal, first over the cells, then in the open. A square's footprint reaches half the
    # spacing beyond it, and so does the area handed to KLayout, which fits each free polygon on its
    # own: footprints never overlap, so squares of neighbouring polygons keep the spacing too.
    for metal in METALS:
        space = units(metal.space + SLACK)
        half = on_grid((metal.space + SLACK) / 2)
        free = (kdb.Region(box.enlarged(-half, -half)) & state["area"]) - state["keepout"][metal.name]
        if free.is_empty():
            continue
        halo = space + units(1.0)
        free -= layer_shapes(layout, top, state["layers"][metal.name], box.enlarged(halo, halo)).sized(space)
        for zone in ("cells", "open"):
            for side, pitch in metal.passes[zone]:
                region = free & state["zones"][zone]
                if region.is_empty():
                    continue
                square = kdb.Box(0, 0, units(side), units(side))
                placed, covered = place(region.sized(half), state["fill_cells"][(metal.name, side)],
                                        square.enlarged(half, half), pitch, square)
                arrays += placed
                areas[metal.name] = areas.get(metal.name, 0) + covered.area()
                free -= covered.sized(space)

    # Fill Activ and GatPoly outside every cell
    free = (kdb.Region(box) & state["area"]) - state["keepout"]["front"]
    if not free.is_empty():
        halo = units(FRONT_SPACE + 1.0)
        free -= layer_shapes(layout, top, FRONT_OBSTACLES, box.enlarged(halo, halo)).sized(units(FRONT_SPACE))
        footprint = kdb.Box(0, 0, units(FRONT_TILE), units(FRONT_TILE))
        placed, covered = place(free, state["fill_cells"]["front"], footprint, FRONT_TILE, footprint)
        arrays += placed
        count = covered.area() / footprint.area()
        areas["GatPoly"] = count * kdb.Box(*map(units, FRONT_POLY)).area()
        areas["Activ"] = count * kdb.Box(*map(units, FRONT_ACTIV)).area()
    return arrays, areas


def tiles(area, size):
    bounds = area.bbox()
    step_size = units(size)
    found = []
    for x in range(bounds.left, bounds.right, step_size):
        for y in range(bounds.bottom, bounds.top, step_size):
            found.append((x, y, min(x + step_size, bounds.right), min(y + step_size, bounds.top)))
    return found


def fill(args):
    start = time.time()
    check_tables()

    # Read the layout
    layout = kdb.Layout()
    layout.read(args.input)
    if not layout.has_cell(args.top):
        raise FillError(f"{args.input} has no cell {args.top}")
    top = layout.cell(args.top)
    filled = [info for info in map(layout.get_info, layout.layer_indexes()) if info.datatype == FILL]
    if any(not top.bbox(layout.layer(info)).empty() for info in filled):
        raise FillError(f"{args.input} already holds fill")
    state.update(layout=layout, top=top, dbu=layout.dbu)
    die = top.dbbox()
    step(f"read {args.input}, die {die.width():.1f} x {die.height():.1f} um, in {time.time() - start:.0f} s")

    # Find the fill area and the keep-outs
    state["area"] = fill_area(layout, top)
    keepout, cells = outlines(layout, top)
    state["keepout"] = keepout
    state["zones"] = {"cells": cells, "open": state["area"] - cells}
    state["layers"] = {metal.name: metal_layers(layout, metal.layer) for metal in METALS}
    state["fill_cells"] = make_fill_cells(layout)
    work = tiles(state["area"], args.tile)
    step(f"{len(work)} tiles of {args.tile:.0f} um on {args.threads} processes, "
         f"keep-outs ready in {time.time() - start:.0f} s")

    # Fill the tiles; workers share the layout read above
    arrays, areas = [], {}
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        for done, (placed, covered) in enumerate(pool.imap_unordered(fill_tile, work), 1):
            arrays += placed
            for name, value in covered.items():
                areas[name] = areas.get(name, 0) + value
            if done % 10 == 0 or done == len(work):
                step(f"{done} of {len(work)} tiles filled, {time.time() - start:.0f} s")

    # Place the fill in the top cell
    for cell_index, x, y, ax, ay, bx, by, columns, rows in arrays:
        where = kdb.Trans(kdb.Vector(x, y))
        if columns * rows == 1:
            top.insert(kdb.CellInstArray(cell_index, where))
        else:
            top.insert(kdb.CellInstArray(cell_index, where, kdb.Vector(ax, ay), kdb.Vector(bx, by), columns, rows))
    for name in [metal.name for metal in METALS] + ["Activ", "GatPoly"]:
        area = areas.get(name, 0) * layout.dbu ** 2
        step(f"{name:9s} fill {area:9.0f} um2, {100 * area / (die.width() * die.height()):5.2f}% of the die")

    # Write the result
    layout.write(args.output)
    step(f"wrote {args.output} in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to a chip GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="vtl_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile side in um")
    args = parser.parse_args()
    try:
        fill(args)
    except FillError as error:
        sys.exit(f"fill: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
