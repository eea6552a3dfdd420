#!/usr/bin/env python3
# Mask change list of two GDS files

import argparse
import csv
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# Layers that a metal-only revision may change, by GDS layer number, with the name that the kit's
# layer table must give each. Every datatype of these layers is allowed.
METAL_ONLY = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
              19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}

LAYER_TABLE = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"

CSV_NAME = "mask_changes.csv"
RST_NAME = "mask_changes.rst"

# KLayout's DEF reader keeps each component's name in GDS property 1
NAME_PROPERTY = 1

# Exit codes
SAME_OR_ALLOWED = 0
BASE_LAYER_CHANGED = 1
INPUT_ERROR = 2


class InputError(Exception):
    pass


def step(message):
    print(f"gds_mask_diff: {message}", flush=True)


def layer_names(path):
    """Names such as Metal1.drawing by (layer, datatype), from the kit's layer properties."""
    if not path.is_file():
        raise InputError(f"no layer table at {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise InputError(f"{path} names no layer")

    # Refuse a table that disagrees with the allowed numbers, since a wrong number would let a base layer through
    for number, expected in METAL_ONLY.items():
        if names.get((number, 0)) != f"{expected}.drawing":
            raise InputError(f"{path} names {number}/0 {names.get((number, 0))}, not {expected}.drawing")
    return names


def read_top(path, top_name):
    """The layout of a GDS file and its top cell, which must hold shapes."""
    if not path.is_file():
        raise InputError(f"no such file: {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    if top.bbox().empty():
        raise InputError(f"top cell {top.name} of {path} is empty")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def xor_layers(release, release_top, revision, revision_top, keys, threads, tile):
    """Flat XOR of every layer over tiles, merged across the tile edges."""
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = release.dbu
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", release, release_top.cell_index(), release.layer(*key))
        processor.input(f"b{number}", revision, revision_top.cell_index(), revision.layer(*key))
        results[key] = kdb.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask XOR")
    return {key: region.merged() for key, region in results.items()}


def labelled_layers(layout):
    """Layers on which some cell holds a label, so that the others need no flat walk."""
    found = set()
    for index in layout.layer_indexes():
        for cell in layout.each_cell():
            if next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) is not None:
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
                break
    return found


def flat_labels(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in kdb.Texts(shapes).each())


def label_changes(release, release_top, revision, revision_top, key):
    """Labels in one file and not the other, by string and position, with their box in database units."""
    old = flat_labels(release, release_top, key)
    new = flat_labels(revision, revision_top, key)
    changed = (old - new) + (new - old)
    box = kdb.Box()
    for (_, x, y) in changed:
        box += kdb.Point(x, y)
    return sum(changed.values()), box


def compare(args):
    started = time.time()
    names = layer_names(Path(args.layer_table))

    # Read both files
    release, release_top = read_top(Path(args.release), args.top)
    revision, revision_top = read_top(Path(args.revision), args.top)
    if abs(release.dbu - revision.dbu) > 1e-12:
        raise InputError(f"database units differ ({release.dbu} and {revision.dbu} um)")
    if release_top.name != revision_top.name:
        step(f"note: top cells are named {release_top.name} and {revision_top.name}")
    keys = sorted(layer_keys(release) | layer_keys(revision))
    read_seconds = time.time() - started
    step(f"read {args.release} and {args.revision}, {len(keys)} layers, in {read_seconds:.1f} s")

    # XOR the polygons of every layer over the flattened top cell
    step(f"XOR of {len(keys)} layers on {args.threads} threads, tiles of {args.tile:g} um")
    xor_started = time.time()
    regions = xor_layers(release, release_top, revision, revision_top, keys, args.threads, args.tile)
    xor_seconds = time.time() - xor_started
    step(f"XOR done in {xor_seconds:.1f} s")

    # Compare the labels, which the XOR does not see
    label_started = time.time()
    rows = []
    dbu = release.dbu
    labelled = labelled_layers(release) | labelled_layers(revision)
    for key in keys:
        region = regions[key]
        labels, label_box = 0, kdb.Box()
        if key in labelled:
            labels, label_box = label_changes(release, release_top, revision, revision_top, key)
        if region.is_empty() and labels == 0:
            continue
        box = region.bbox() + label_box
        rows.append({
            "layer": names.get(key, "unknown"),
            "gds": f"{key[0]}/{key[1]}",
            "area": region.area() * dbu * dbu,
            "polygons": region.count(),
            "labels": labels,
            "allowed": key[0] in METAL_ONLY,
            "box": tuple(round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)),
        })
    label_seconds = time.time() - label_started
    step(f"labels of {len(labelled)} layers compared in {label_seconds:.1f} s")
    total_seconds = time.time() - started

    report(rows, args, (read_seconds, xor_seconds, label_seconds, total_seconds))
    refused = [row["layer"] + " " + row["gds"] for row in rows if not row["allowed"]]
    if refused:
        step(f"FAIL, {len(refused)} layers outside Metal1 to Metal5 and Via1 to Via4 differ: {', '.join(refused)}")
        return BASE_LAYER_CHANGED
    step(f"PASS, {len(rows)} layers differ, all of them Metal1 to Metal5 or Via1 to Via4")
    return SAME_OR_ALLOWED


def masks_of(rows):
    """Differing datatypes grouped by mask, the GDS layer number."""
    masks = {}
    for row in rows:
        number = int(row["gds"].split("/")[0])
        mask = masks.setdefault(number, {"name": row["layer"].split(".")[0], "purposes": [], "area": 0.0,
                                         "allowed": row["allowed"]})
        mask["purposes"].append(row["layer"].split(".")[-1] if "." in row["layer"] else row["gds"])
        mask["area"] += row["area"]
    return masks


def table(header, lines):
    """A simple reStructuredText table, which also reads well in a terminal."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text + [rule]


def report(rows, args, seconds):
    layer_lines = [(row["layer"], row["gds"], f"{row['area']:.3f}", row["polygons"], row["labels"],
                    "yes" if row["allowed"] else "no") for row in rows]
    layer_table = table(("Layer", "GDS", "XOR area (um2)", "Polygons", "Labels", "Allowed"), layer_lines)
    mask_lines = [(mask["name"], number, ", ".join(mask["purposes"]), f"{mask['area']:.3f}",
                   "yes" if mask["allowed"] else "no") for number, mask in sorted(masks_of(rows).items())]
    mask_table = table(("Mask", "GDS layer", "Datatypes", "XOR area (um2)", "Allowed"), mask_lines)

    # Print the layers and masks that differ
    if rows:
        print("\n".join(["", "Layers that differ"] + layer_table + ["", "Changed masks"] + mask_table + [""]))
    else:
        step("every layer is identical")

    # Write the change list
    out = Path(args.out)
    with open(out / CSV_NAME, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gds_layer", "datatype", "xor_area_um2", "polygons", "labels", "allowed",
                         "left_um", "bottom_um", "right_um", "top_um"])
        for row in rows:
            number, datatype = row["gds"].split("/")
            writer.writerow([row["layer"], number, datatype, f"{row['area']:.6f}", row["polygons"], row["labels"],
                             "yes" if row["allowed"] else "no", *row["box"]])
    read_seconds, xor_seconds, label_seconds, total_seconds = seconds
    lines = ["Mask change list", "================", "",
             f"Release ``{args.release}`` against revision ``{args.revision}``, each flattened from its top cell.",
             f"The XOR of every layer took {xor_seconds:.0f} s on {args.threads} threads in tiles of {args.tile:g} um,",
             f"and the whole comparison {total_seconds:.0f} s (reading {read_seconds:.0f} s, labels {label_seconds:.0f} s).",
             ""]
    if rows:
        lines += ["Layers that differ", "------------------", ""] + layer_table
        lines += ["", "Changed masks", "-------------", ""] + mask_table
    else:
        lines.append("Every layer is identical.")
    (out / RST_NAME).write_text("\n".join(lines) + "\n")
    step(f"wrote {out / CSV_NAME} and {out / RST_NAME}")


# Self-test

def run_diff(label, release, revision, out, threads, tile, top=None, extra=()):
    """Run the comparison as its own process and return its exit code, output and change list."""
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, __file__, str(release), str(revision), "--out", str(out),
               "--threads", str(threads), "--tile", str(tile)]
    if top:
        command += ["--top", top]
    command += list(extra)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (out / "run.log").write_text(output)
    rows = []
    if (out / CSV_NAME).is_file():
        with open(out / CSV_NAME) as handle:
            rows = list(csv.DictReader(handle))
    step(f"self-test case {label}: exit {result.returncode}, {len(rows)} layers differ, {time.time() - started:.0f} s")
    return result.returncode, output, rows


def logic_instance(layout, top):
    """The logic cell instance nearest the die centre, whose master draws Activ, GatPoly and Cont."""
    base = [layout.find_layer(number, 0) for number in (1, 5, 6)]
    masters = {}
    centre = top.bbox().center()
    best = None
    for instance in top.each_inst():
        if instance.is_regular_array() or instance.cell_inst.size() != 1:
            continue
        index = instance.cell_index
        if index not in masters:
            cell = layout.cell(index)
            masters[index] = (cell.name.startswith("sg13g2_")
                              and not re.search(r"fill|decap|tap|antenna", cell.name)
                              and all(layer is not None and not cell.bbox(layer).empty() for layer in base))
        if not masters[index]:
            continue
        distance = instance.bbox().center().distance(centre)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        raise InputError("no logic cell instance in the top cell")
    return best[1]


def box_around(point, half, dbu):
    half = int(round(half / dbu))
    return kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half)


def drawn_layers(layout, cell):
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            drawn.add(f"{info.layer}/{info.datatype}")
    return drawn


def self_test(args):
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    release = Path(args.release)
    threads, tile = args.threads, args.tile
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)
            step(f"self-test FAIL: {message}")

    started = time.time()
    names = layer_names(Path(args.layer_table))
    step(f"self-test reading {release}")
    layout, top = read_top(release, args.top)

    # Missing, cut-off and empty files, and no layer table
    code, output, _ = run_diff("missing", release, work / "absent.gds", work / "missing", threads, tile)
    expect(code == INPUT_ERROR and "no such file" in output, f"a missing file gave exit {code}")
    cut = work / "cut.gds"
    with open(release, "rb") as source:
        cut.write_bytes(source.read(1 << 20))
    code, output, _ = run_diff("cut", release, cut, work / "cut", threads, tile)
    expect(code == INPUT_ERROR and "cannot read" in output, f"a cut-off GDS gave exit {code}")
    empty = kdb.Layout()
    empty.dbu = layout.dbu
    empty.create_cell(top.name)
    empty.write(str(work / "empty.gds"))
    code, output, _ = run_diff("empty", release, work / "empty.gds", work / "empty", threads, tile)
    expect(code == INPUT_ERROR and "is empty" in output, f"an empty top cell gave exit {code}")
    code, output, _ = run_diff("no_layer_table", release, release, work / "no_layer_table", threads, tile,
                               extra=["--layer-table", str(work / "absent.lyp")])
    expect(code == INPUT_ERROR and "no layer table" in output, f"a missing layer table gave exit {code}")

    # Cut a window of 150 um around the logic instance nearest the centre, and write it alone
    instance = logic_instance(layout, top)
    centre = instance.bbox().center()
    window_box = box_around(centre, 75.0, layout.dbu)
    window_cell = layout.clip(top.cell_index(), window_box)
    layout.rename_cell(window_cell, "window")
    options = kdb.SaveLayoutOptions()
    options.select_cell(window_cell)
    window = work / "window.gds"
    layout.write(str(window), options)
    code, output, rows = run_diff("window_same", window, window, work / "window_same", threads, tile)
    expect(code == SAME_OR_ALLOWED and not rows, f"a window against itself gave exit {code} and {len(rows)} layers")

    # Add a Metal3 plate and take away the window's Via2 cuts, which a metal-only revision may do
    edited = kdb.Layout()
    edited.read(str(window))
    edited_top = edited.top_cell()
    edited_top.flatten(True)
    plate = box_around(centre, 20.0, layout.dbu)
    metal3 = edited.layer(30, 0)
    via2 = edited.layer(29, 0)
    expected = {"Metal3.drawing": (kdb.Region(plate) - kdb.Region(edited_top.shapes(metal3))).merged(),
                "Via2.drawing": kdb.Region(edited_top.shapes(via2)).merged()}
    edited_top.shapes(metal3).insert(plate)
    edited_top.shapes(via2).clear()
    metal_edit = work / "window_metal.gds"
    edited.write(str(metal_edit))
    step(f"self-test: {expected['Via2.drawing'].count()} Via2 cuts removed and "
         f"{expected['Metal3.drawing'].area() * layout.dbu ** 2:.1f} um2 of Metal3 added in the window")

    # Cut the window into tiles of 7 um, so that the plate's XOR is joined again across tile edges
    code, output, rows = run_diff("window_metal", window, metal_edit, work / "window_metal", threads, 7.0)
    found = {row["layer"]: row for row in rows}
    expect(code == SAME_OR_ALLOWED, f"a Metal3 and Via2 edit gave exit {code}")
    expect(set(found) == set(expected), f"a Metal3 and Via2 edit named {sorted(found)}")
    for layer, region in expected.items():
        if layer in found:
            area, count = float(found[layer]["xor_area_um2"]), int(found[layer]["polygons"])
            expect(abs(area - region.area() * layout.dbu ** 2) < 0.001 and count == region.count(),
                   f"{layer} differs by {area:.3f} um2 in {count} polygons, not "
                   f"{region.area() * layout.dbu ** 2:.3f} um2 in {region.count()}")

    # Add a TopMetal2 label and an nSD shape, a layer that the window does not hold
    edited = kdb.Layout()
    edited.read(str(window))
    edited_top = edited.top_cell()
    edited_top.shapes(edited.layer(134, 25)).insert(kdb.Text("spare_label", kdb.Trans(kdb.Vector(centre))))
    edited_top.shapes(edited.layer(7, 0)).insert(box_around(centre, 1.0, layout.dbu))
    base_edit = work / "window_base.gds"
    edited.write(str(base_edit))
    code, output, rows = run_diff("window_base", window, base_edit, work / "window_base", threads, tile)
    found = {row["layer"] for row in rows}
    expect(code == BASE_LAYER_CHANGED, f"a TopMetal2 label and an nSD shape gave exit {code}")
    expect(found == {names.get((134, 25)), names.get((7, 0))}, f"a TopMetal2 label and an nSD shape named {sorted(found)}")

    # Move the same logic cell of the whole chip by 3 um and write the copy
    layout = kdb.Layout()
    layout.read(str(release))
    top = layout.cell(args.top) if args.top else layout.top_cell()
    instance = logic_instance(layout, top)
    master = layout.cell(instance.cell_index)
    name = instance.property(NAME_PROPERTY) or master.name
    old_box = instance.bbox()
    instance.transform(kdb.Trans(int(round(3.0 / layout.dbu)), 0))
    reach = (old_box + instance.bbox()).enlarged(1, 1)
    moved = work / "moved_cell.gds"
    step(f"self-test: moving {name} ({master.name}) by 3 um in x, writing {moved}")
    layout.write(str(moved))
    code, output, rows = run_diff("moved_cell", release, moved, work / "moved_cell", threads, tile, args.top)
    refused = {row["layer"] for row in rows if row["allowed"] == "no"}
    expect(code == BASE_LAYER_CHANGED, f"a moved cell gave exit {code}")
    for layer in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing"):
        expect(layer in refused and layer in output, f"a moved cell did not name {layer}")

    # Every difference must come from the moved cell, on a layer that it draws
    drawn = drawn_layers(layout, master)
    stray = sorted(f"{row['layer']} {row['gds_layer']}/{row['datatype']}" for row in rows
                   if f"{row['gds_layer']}/{row['datatype']}" not in drawn)
    expect(not stray, f"a moved cell changed layers that its master does not draw: {stray}")
    for row in rows:
        box = kdb.DBox(*(float(row[side]) for side in ("left_um", "bottom_um", "right_um", "top_um"))).to_itype(layout.dbu)
        expect(reach.contains(box.p1) and reach.contains(box.p2), f"{row['layer']} differs outside the moved cell, at {box}")
    step(f"self-test: the moved cell changed {', '.join(sorted(refused))} outside the metal-only set")

    if not failures:
        moved.unlink()
    verdict = "PASS" if not failures else f"FAIL ({len(failures)} failures)"
    step(f"self-test {verdict} in {time.time() - started:.0f} s")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and list the changed masks.")
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("revision", nargs="?", help="GDS of the revision")
    parser.add_argument("--out", required=True, help="folder for the change list, or the self-test's work folder")
    parser.add_argument("--top", default=None, help="top cell, where a file has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile side in um")
    parser.add_argument("--layer-table", default=str(LAYER_TABLE), help="the kit's KLayout layer properties")
    parser.add_argument("--self-test", action="store_true", help="check the comparison on edited copies of the release")
    args = parser.parse_args()
    if not args.self_test and not args.revision:
        parser.error("give the revision's GDS, or --self-test")

    Path(args.out).mkdir(parents=True, exist_ok=True)
    for stale in (CSV_NAME, RST_NAME):
        (Path(args.out) / stale).unlink(missing_ok=True)
    try:
        return self_test(args) if args.self_test else compare(args)
    except InputError as error:
        step(f"ERROR {error}")
        return INPUT_ERROR
    except Exception as error:
        step(f"ERROR {type(error).__name__}: {error}")
        return INPUT_ERROR


if __name__ == "__main__":
    sys.exit(main())
