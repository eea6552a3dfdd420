#!/usr/bin/env python3
# GDS instances against the final DEF

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

from layout_def import Layout, LayoutError

# The views that the layout was placed with, so that a DEF location means the same box here
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    PLATFORM / "lef" / "sg13g2_tech.lef",
    PLATFORM / "lef" / "sg13g2_stdcell.lef",
    PLATFORM / "lef" / "sg13g2_io.lef",
    PLATFORM / "lef" / "bondpad_70x70.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

# KLayout's DEF reader keeps each component's name in GDS property 1 and names a via's cell VIA_<via>
NAME_PROPERTY = 1
VIA_PREFIX = "VIA_"

# Cells that the merge adds beyond the DEF, and nothing else: the kit's seal ring (sealring.py), and
# the fill cells of scripts/fill.py, which draw only on the fill datatype
SEAL_RING_CELL = "sealring"
FILL_CELL = re.compile(r"fill_(metal[1-5]|topmetal[12])_\d+$|fill_activ_gatpoly$")
FILL_DATATYPE = 22

# DEF orientations as KLayout's codes: counterclockwise quarter turns, plus 4 where the cell is first
# mirrored at the x axis (FS is m0, FN m90, FW m45 and FE m135)
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
ORIENTATION_OF = {code: name for name, code in ORIENTATIONS.items()}

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
KINDS = [("bond pad", "bondpad_"), ("pad", "sg13g2_IOPad"), ("pad filler", "sg13g2_Filler"),
         ("pad corner", "sg13g2_Corner"), ("macro", "RM_IHPSG13_"), ("decap", "sg13g2_decap_"),
         ("filler", "sg13g2_fill_")]


class CheckError(Exception):
    pass


def step(message):
    print(f"check_gds_instances: {message}", flush=True)


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    for kind, prefix in KINDS:
        if master.startswith(prefix):
            return kind
    return "standard cell"


def read_views(paths):
    """Sizes and origins of the LEF macros, and the names of the LEF vias."""
    masters = {}
    vias = set()
    for path in paths:
        if not path.is_file():
            raise CheckError(f"no LEF at {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) > 1:
                vias.add(words[1])
            elif keyword == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "origin": (0.0, 0.0)}
            elif name and keyword == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and keyword == "ORIGIN":
                masters[name]["origin"] = (float(words[1]), float(words[2]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, vias


def expected_trans(component, masters, dbu):
    """The GDS transformation that puts the rotated LEF box's lower-left corner at the DEF location."""
    view = masters.get(component.master)
    if view is None or view["size"] is None:
        raise CheckError(f"no LEF size for {component.master}")
    if view["origin"] != (0.0, 0.0):
        raise CheckError(f"{component.master} has a LEF origin other than 0 0, which this check does not handle")
    if component.orient not in ORIENTATIONS:
        raise CheckError(f"{component.name} has the orientation {component.orient}")
    width, height = (round(value / dbu) for value in view["size"])
    code = ORIENTATIONS[component.orient]
    box = kdb.Trans(code % 4, code >= 4, 0, 0) * kdb.Box(0, 0, width, height)
    x = round(component.x / dbu)
    y = round(component.y / dbu)
    return kdb.Trans(code % 4, code >= 4, x - box.left, y - box.bottom)


def read_def_vias(path, via_names, scale):
    """Every via that the DEF's wiring places, as (via, x, y, orientation) in GDS units."""
    vias = Counter()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "VIAS":
                    section = "VIAS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via_names.add(words[1])
                continue
            statement += words
            if words[-1] == ";":
                route_vias(statement, section == "SPECIALNETS", via_names, scale, vias)
                statement = []
    if statement:
        raise CheckError(f"{path}: the last net statement has no end")
    return vias


def route_vias(tokens, special, via_names, scale, vias):
    """Add the vias of one net statement's wiring."""
    routing = False
    via_list = None
    expect_layer = False
    x = y = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTE_KEYWORDS:
                routing, via_list, expect_layer = True, None, True
                index += 2
            elif keyword in ("SHAPE", "STYLE", "MASK") and routing:
                index += 3
            elif keyword == "VIA" and special:
                # A special net's via list: a name, maybe an orientation, then its locations
                via_list = [tokens[index + 2], "N"]
                index += 3
                if tokens[index] in ORIENTATIONS:
                    via_list[1] = tokens[index]
                    index += 1
                routing = False
            else:
                routing, via_list = False, None
                index += 2
            continue
        if via_list is not None:
            if token == "(":
                close = tokens.index(")", index)
                vias[(via_list[0], round(float(tokens[index + 1]) * scale),
                      round(float(tokens[index + 2]) * scale), via_list[1])] += 1
                index = close + 1
            else:
                index += 1
            continue
        if not routing or token == ";":
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
        elif expect_layer:
            expect_layer = False
            index += 1
            if special and re.fullmatch(r"\d+", tokens[index]):
                index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise CheckError(f"unparsed point in the wiring: {' '.join(tokens[index:close + 1])}")
            x = x if values[0] == "*" else values[0]
            y = y if values[1] == "*" else values[1]
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                x, y = tokens[index + 2], tokens[index + 3]
            index = close + 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "MASK"):
            index += 2
        elif token in via_names:
            if x is None or y is None:
                raise CheckError(f"via {token} before any point in the wiring of {tokens[1]}")
            orient = "N"
            if index + 1 < count and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
                index += 1
            vias[(token, round(float(x) * scale), round(float(y) * scale), orient)] += 1
            index += 1
        else:
            raise CheckError(f"unparsed word {token} in the wiring of {tokens[1]}")


def read_gds(path, top_name):
    """Sort the top cell's references into named components, vias, the seal ring, fill and the rest."""
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        raise CheckError(f"{path} has the top cells {', '.join(cell.name for cell in tops)}, not {top_name} alone")
    top = tops[0]
    found = {
        "layout": layout, "components": defaultdict(list), "vias": Counter(), "seal": [],
        "fill_references": 0, "fill_cells": set(), "other": [],
    }
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        name = instance.property(NAME_PROPERTY)
        array = instance.cell_inst
        if instance.is_complex():
            found["other"].append((cell.name, str(instance.dcplx_trans), "scaled or at an odd angle"))
        elif name is not None and array.size() == 1:
            found["components"][str(name)].append((cell.name, instance.trans))
        elif cell.name.startswith(VIA_PREFIX) and name is None:
            for trans in each_trans(array):
                key = (cell.name[len(VIA_PREFIX):], trans.disp.x, trans.disp.y, ORIENTATION_OF[trans.rot])
                found["vias"][key] += 1
        elif cell.name == SEAL_RING_CELL and name is None:
            found["seal"].append(str(instance.trans))
        elif FILL_CELL.match(cell.name) and name is None:
            found["fill_references"] += array.size()
            found["fill_cells"].add(instance.cell_index)
        else:
            found["other"].append((cell.name, str(instance.trans), f"property {name}" if name else "no name"))
    return found


def each_trans(array):
    if array.size() == 1:
        return [array.trans]
    return [kdb.Trans(array.a * column + array.b * row) * array.trans
            for column in range(array.na) for row in range(array.nb)]


def check(def_file, gds_file, top_name):
    """Compare the GDS with the DEF; return the findings as (kind, name, detail) and the counts."""
    start = time.time()
    masters, via_names = read_views(LEFS)
    step(f"reading {def_file}")
    try:
        design = Layout(def_file, want_nets=False)
    except LayoutError as error:
        raise CheckError(str(error))
    step(f"reading {gds_file}, {time.time() - start:.0f} s")
    found = read_gds(gds_file, top_name)
    layout = found["layout"]
    dbu = layout.dbu
    step(f"reading the DEF wiring for its vias, {time.time() - start:.0f} s")
    def_vias = read_def_vias(def_file, via_names, 1.0 / design.units / dbu)
    step(f"comparing, {time.time() - start:.0f} s")
    findings = []

    # Match every DEF component once, by name, master, location and orientation
    kinds = Counter()
    orientations = Counter()
    matched = 0
    # The DEF escapes brackets in names with a backslash, which the GDS names no longer carry
    names = {}
    for component in design.components.values():
        names[re.sub(r"\\(.)", r"\1", component.name)] = component
    if len(names) != len(design.components):
        raise CheckError("two DEF component names are the same once their escapes are dropped")
    for name, component in names.items():
        kinds[kind_of(name, component.master)] += 1
        placed = found["components"].get(name, [])
        if component.x is None:
            findings.append(("unplaced", component.name, "has no location in the DEF"))
            continue
        if not placed:
            findings.append(("missing", component.name, f"{component.master} is not in the GDS"))
            continue
        if len(placed) > 1:
            findings.append(("duplicate", component.name, f"is placed {len(placed)} times in the GDS"))
            continue
        cell_name, trans = placed[0]
        want = expected_trans(component, masters, dbu)
        orientations[component.orient] += 1
        if cell_name != component.master:
            findings.append(("master", component.name, f"is {cell_name} in the GDS, {component.master} in the DEF"))
        elif trans != want:
            findings.append(("placement", component.name, f"{component.master} {component.orient} at "
                             f"({component.x:.3f}, {component.y:.3f}) wants {want}, the GDS has {trans}"))
        else:
            matched += 1
    for name, placed in found["components"].items():
        if name not in names:
            findings.append(("extra", name, f"{placed[0][0]} at {placed[0][1]} is in the GDS only"))

    # Every master must carry its own drawing
    for cell_name in sorted({placed[0][0] for placed in found["components"].values()}):
        cell = layout.cell(cell_name)
        if cell is None or cell.bbox().empty():
            findings.append(("empty", cell_name, "has no drawing in the GDS"))

    # Vias of the wiring, each once at its DEF location
    via_missing = def_vias - found["vias"]
    via_extra = found["vias"] - def_vias
    for (via, x, y, orient), number in sorted(via_missing.items())[:20]:
        findings.append(("via missing", via, f"{number} at ({x * dbu:.3f}, {y * dbu:.3f}) {orient}"))
    for (via, x, y, orient), number in sorted(via_extra.items())[:20]:
        findings.append(("via extra", via, f"{number} at ({x * dbu:.3f}, {y * dbu:.3f}) {orient}"))
    if via_missing or via_extra:
        findings.append(("via count", "all", f"{sum(via_missing.values())} DEF vias missing, "
                         f"{sum(via_extra.values())} GDS vias unmatched"))

    # What the merge adds: one seal ring at the origin, and fill cells that draw only fill
    if found["seal"] != ["r0 0,0"]:
        findings.append(("seal ring", SEAL_RING_CELL, f"placed {len(found['seal'])} times ({found['seal']}), "
                         "not once at the origin"))
    for index in sorted(found["fill_cells"]):
        cell = layout.cell(index)
        layers = [layout.get_info(layer) for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
        wrong = [str(info) for info in layers if info.datatype != FILL_DATATYPE]
        if cell.child_instances() or wrong or not layers:
            findings.append(("fill", cell.name, f"holds {cell.child_instances()} cells and shapes on "
                             f"{', '.join(wrong) or 'no layer'} beside the fill datatype"))
    for cell_name, trans, detail in found["other"]:
        findings.append(("unlisted", cell_name, f"at {trans} ({detail}) is neither a DEF component nor added by "
                         "the merge"))

    counts = {
        "components": len(design.components), "matched": matched, "kinds": kinds, "orientations": orientations,
        "def_vias": sum(def_vias.values()), "gds_vias": sum(found["vias"].values()),
        "vias_matched": sum((def_vias & found["vias"]).values()), "seal": len(found["seal"]),
        "fill_references": found["fill_references"], "fill_cells": len(found["fill_cells"]),
        "seconds": time.time() - start,
    }
    return findings, counts


def report(findings, counts):
    kinds = ", ".join(f"{number} {kind}" for kind, number in counts["kinds"].most_common())
    step(f"DEF: {counts['components']} components ({kinds}) and {counts['def_vias']} vias in the wiring")
    step(f"GDS: {counts['gds_vias']} via references, {counts['seal']} seal ring, {counts['fill_references']} "
         f"fill references of {counts['fill_cells']} fill cells")
    orientations = ", ".join(f"{number} {orient}" for orient, number in sorted(counts["orientations"].items()))
    step(f"{counts['matched']} of {counts['components']} components matched in cell, location and orientation "
         f"({orientations})")
    step(f"{counts['vias_matched']} of {counts['def_vias']} vias matched at their DEF location")
    by_kind = Counter(kind for kind, _, _ in findings)
    shown = Counter()
    for kind, name, detail in findings:
        shown[kind] += 1
        if shown[kind] <= 10:
            step(f"{kind}: {name} {detail}")
    for kind, number in by_kind.items():
        if number > 10:
            step(f"{kind}: {number - 10} more")
    step(f"took {counts['seconds']:.0f} s")


def bad_def(def_file, out):
    """Copy the DEF with its first standard cell moved by one site and its first bond pad removed."""
    design = Layout(def_file, want_nets=False)
    site = design.rows[0].step
    names = list(design.components)
    moved = next(name for name in names if kind_of(name, design.components[name].master) == "standard cell")
    removed = next(name for name in names if kind_of(name, design.components[name].master) == "bond pad")
    section = False
    with open(def_file) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[:2] in (["-", moved], ["-", removed]):
                if words[-1] != ";":
                    raise CheckError(f"the component {words[1]} spans more than one line")
                if words[1] == removed:
                    continue
                at = words.index("(")
                words[at + 1] = str(int(words[at + 1]) + round(site * design.units))
                line = "    " + " ".join(words) + "\n"
            target.write(line)
    strip = lambda name: re.sub(r"\\(.)", r"\1", name)
    return {("placement", strip(moved)), ("extra", strip(removed))}


def bad_gds(gds_file, top_name, out):
    """Copy the GDS with a macro turned, a via gone, an unnamed cell added and a metal shape in a fill cell."""
    layout = kdb.Layout()
    layout.read(str(gds_file))
    top = layout.cell(top_name)
    turned = via = None
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if turned is None and cell_name.startswith("RM_IHPSG13_"):
            turned = instance
        elif via is None and cell_name.startswith(VIA_PREFIX):
            via = instance
    if turned is None or via is None:
        raise CheckError(f"{gds_file} holds no macro or no via to alter")
    expected = {("placement", str(turned.property(NAME_PROPERTY))), ("via missing", via.cell.name[len(VIA_PREFIX):]),
                ("via count", "all"), ("unlisted", "sg13g2_inv_1"), ("fill", "fill_metal3_1000")}
    old = turned.trans
    turned.trans = kdb.Trans((old.rot + 2) % 4, old.is_mirror(), old.disp.x, old.disp.y)
    via.delete()
    top.insert(kdb.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), kdb.Trans(500000, 500000)))
    layout.cell("fill_metal3_1000").shapes(layout.layer(30, 0)).insert(kdb.Box(0, 0, 100, 100))
    layout.write(str(out))
    return expected


def self_test(args):
    """Run the check on a bad DEF and on a bad GDS; each must fail with exactly the faults put in."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cases = []
    try:
        step("self-test: writing a DEF with one cell moved by a site and one bond pad removed")
        cases.append(("DEF", work / "bad.def", args.gds, bad_def(args.def_file, work / "bad.def")))
        step("self-test: writing a GDS with a macro turned, a via removed, an extra cell and metal in a fill cell")
        cases.append(("GDS", args.def_file, work / "bad.gds", bad_gds(args.gds, args.top, work / "bad.gds")))
    except (CheckError, LayoutError, StopIteration) as error:
        step(f"self-test: FAIL, cannot build the bad cases: {error}")
        return 1
    good = True
    for label, def_file, gds_file, expected in cases:
        try:
            findings, _ = check(def_file, gds_file, args.top)
        except CheckError as error:
            step(f"self-test: bad {label} stopped the check ({error}), not the faults put in")
            good = False
            continue
        seen = {(kind, name) for kind, name, _ in findings}
        for kind, name, detail in findings:
            step(f"self-test: bad {label}: {kind}: {name} {detail}")
        if seen == expected:
            step(f"self-test: bad {label} fails with exactly the {len(expected)} faults put in")
        else:
            step(f"self-test: bad {label} should fail on {sorted(expected)}, found {sorted(seen)}")
            good = False
    step(f"self-test {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Check that the GDS top cell holds exactly the DEF's components "
                                                 "and vias, and only the seal ring and fill beside them.")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--top", default="vtl_chip")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/gdscheck/self_test", help="folder for the self-test's cases")
    args = parser.parse_args()
    for path in (args.def_file, args.gds):
        if not Path(path).is_file():
            step(f"FAIL, no file at {path}")
            return 2
    if args.self_test:
        return self_test(args)
    try:
        findings, counts = check(args.def_file, args.gds, args.top)
    except CheckError as error:
        step(f"FAIL, cannot check: {error}")
        return 2
    report(findings, counts)
    step("FAIL" if findings else "PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
