#!/usr/bin/env python3
# Seal ring in the GDS

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

EDGE_SEAL = (39, 0)
OUTLINE_LAYERS = {39, 189}
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


def closed_ring(region):
    """The inner box of a region that is one closed ring, or None."""
    merged = region.merged()
    if merged.count() != 1:
        return None
    polygon = next(iter(merged.each()))
    if polygon.holes() != 1:
        return None
    hole = kdb.Polygon(list(polygon.each_point_hole(0)))
    return hole.bbox()


def check(path, top_name=None):
    problems = []
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"{len(tops)} top cells"], None
    top = tops[0]
    if top_name and top.name != top_name:
        problems.append(f"top cell is {top.name}, not {top_name}")

    def region_of(layer, cell=top):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        return kdb.Region(cell.begin_shapes_rec(index))

    seal = region_of(EDGE_SEAL)
    if seal.is_empty():
        return problems + ["no shape on EdgeSeal (39/0)"], None
    inner = closed_ring(seal)
    if inner is None:
        return problems + ["the EdgeSeal shapes do not form one closed ring"], None

    # Everything but the ring itself lies inside it; outline layers do not count
    ring_cells = set()
    edge = layout.find_layer(*EDGE_SEAL)
    for index in range(layout.cells()):
        if not layout.cell(index).shapes(edge).is_empty():
            ring_cells.add(index)
    content = kdb.Box()
    for instance in top.each_inst():
        called = {instance.cell_index} | set(layout.cell(instance.cell_index).called_cells())
        if not called & ring_cells:
            content += instance.bbox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in OUTLINE_LAYERS:
            content += kdb.Region(top.shapes(index)).bbox()
    dbu = layout.dbu
    if content.empty():
        return problems + ["no design inside the ring"], None
    if not inner.contains(content.p1) or not inner.contains(content.p2):
        problems.append(f"design ({content.left * dbu:.1f}, {content.bottom * dbu:.1f}; "
                        f"{content.right * dbu:.1f}, {content.top * dbu:.1f}) reaches past the ring's inner edge")

    # Each metal of the stack must close a ring of its own in the ring's cells, around the design
    die = top.bbox()
    rings = 0
    for name, layer in METALS.items():
        index = layout.find_layer(*layer)
        metal = kdb.Region()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(list(ring_cells))
            metal = kdb.Region(shapes).merged()
        closed = False
        for polygon in metal.each():
            for hole in range(polygon.holes()):
                box = kdb.Polygon(list(polygon.each_point_hole(hole))).bbox()
                closed = closed or (box.contains(content.p1) and box.contains(content.p2))
        if closed:
            rings += 1
        else:
            problems.append(f"{name} has no closed ring around the design")

    margin = min(inner.left - die.left, die.right - inner.right, inner.bottom - die.bottom, die.top - inner.top)
    summary = (f"closed EdgeSeal ring and {rings} of {len(METALS)} metal rings around the design, "
               f"inner edge {margin * dbu:.1f} um inside the outline")
    return problems, summary


def self_test():
    """Three small layouts: no ring, a ring with a gap and a whole ring; only the last may pass."""
    work = Path(tempfile.mkdtemp(prefix="check_seal_ring_"))
    results = {}
    for case in ("none", "gap", "whole"):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("chip")
        core = layout.create_cell("core")
        core.shapes(layout.layer(*METALS["Metal1"])).insert(kdb.Box(200000, 200000, 800000, 800000))
        top.insert(kdb.CellInstArray(core.cell_index(), kdb.Trans()))
        if case != "none":
            ring = layout.create_cell("ring")
            outer = kdb.Region(kdb.Box(10000, 10000, 990000, 990000))
            band = outer - kdb.Region(kdb.Box(30000, 30000, 970000, 970000))
            if case == "gap":
                band -= kdb.Region(kdb.Box(400000, 0, 420000, 40000))
            for layer in [EDGE_SEAL] + list(METALS.values()):
                ring.shapes(layout.layer(*layer)).insert(band)
            top.insert(kdb.CellInstArray(ring.cell_index(), kdb.Trans()))
        path = work / f"{case}.gds"
        layout.write(str(path))
        problems, _ = check(path)
        results[case] = not problems
        print(f"check_seal_ring: self-test case {case}: {'passes' if not problems else '; '.join(problems[:2])}")
    good = results == {"none": False, "gap": False, "whole": True}
    print(f"check_seal_ring: self-test {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Check that the GDS holds a closed seal ring around the design.")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default=None)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds or not Path(args.gds).is_file():
        print(f"check_seal_ring: FAIL, no GDS at {args.gds}")
        return 2
    print(f"check_seal_ring: reading {args.gds}")
    problems, summary = check(args.gds, args.top)
    if summary:
        print(f"check_seal_ring: {summary}")
    for problem in problems:
        print(f"check_seal_ring: {problem}")
    print(f"check_seal_ring: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
