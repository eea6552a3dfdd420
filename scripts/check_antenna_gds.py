#!/usr/bin/env python3
# Antenna markers of the kit's deck on the GDS

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rule name and the property that holds the ratio it judges
RATIO_OF = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = ratio
    RATIO_OF[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = ratio
    RATIO_OF[f"Ant.f_{via}"] = ratio
DIODE_RULES = {"Ant.g", "Ant.h", "Ant.i"}

# Layers as the deck reads them, from the gate up
GATE_POLY = (5, 0)
ACTIVE = (1, 0)
CONTACT = (6, 0)
STACK = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
         (125, 0), (126, 0), (133, 0), (134, 0)]
PIN_OF = {(8, 0): (8, 2), (10, 0): (10, 2), (30, 0): (30, 2), (50, 0): (50, 2), (67, 0): (67, 2),
          (126, 0): (126, 2), (134, 0): (134, 2)}
VIAS_BESIDE = {(8, 0): [(19, 0)], (10, 0): [(19, 0), (29, 0)], (30, 0): [(29, 0), (49, 0)],
               (50, 0): [(49, 0), (66, 0)], (67, 0): [(66, 0), (125, 0)], (126, 0): [(125, 0), (133, 0)],
               (134, 0): [(133, 0)]}
LABEL_DATATYPE = 25
BOUNDARY = (189, 4)

# The deck's last step, which its log must reach
LAST_STEP = "Executing rule Ant.i"
LOG_FAULT = re.compile(r"\b(ERROR|Error|error|Exception|exception|No such file|cannot|Cannot)\b")

KIT_CELL_POLICY = ("A marker whose net lies wholly inside a kit cell (pad, SRAM, standard cell, bond pad) "
                   "is listed and does not fail the check, because the design cannot change a kit cell's "
                   "drawing and sign-off takes these cells as the kit's. A marker on a net that the design's "
                   "wiring reaches, through a cell pin or not, fails it.")


class CheckError(Exception):
    pass


def read_status(path):
    """Exit code and wall time written by the make recipe around the deck."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"no deck status: {error}")
    match = re.fullmatch(r"exit (\d+) seconds (\d+)\s*", text)
    if not match:
        raise CheckError(f"unreadable deck status {path}: {text.strip()!r}")
    return int(match.group(1)), int(match.group(2))


def check_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"no deck log: {error}")
    faults = [line for line in lines if LOG_FAULT.search(line)]
    if faults:
        raise CheckError(f"deck log {path} reports a fault: {faults[0].strip()}")
    if not any(LAST_STEP in line for line in lines):
        last = lines[-1].strip() if lines else "an empty log"
        raise CheckError(f"deck log {path} never reaches '{LAST_STEP}'; it ends with: {last}")
    counts = [int(match.group(1)) for line in lines
              for match in [re.search(r"Total no\. of polygons in the design is (\d+)", line)] if match]
    if not counts or counts[0] == 0:
        raise CheckError(f"deck log {path} shows no polygons read")
    return counts[0]


def parse_value(text):
    """One marker value of the report: its shape in um, or a named property."""
    match = re.fullmatch(r"polygon: \((.*)\)", text)
    if match:
        contours = match.group(1).split("/")
        points = [kdb.DPoint(float(x), float(y)) for x, y in
                  (pair.split(",") for pair in contours[0].split(";"))]
        return "shape", kdb.DPolygon(points)
    match = re.fullmatch(r"box: \((.*)\)", text)
    if match:
        x1, y1, x2, y2 = (float(number) for number in re.split(r"[,;]", match.group(1)))
        return "shape", kdb.DPolygon(kdb.DBox(x1, y1, x2, y2))
    match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
    if match:
        return "property", (match.group(1), float(match.group(2)))
    raise CheckError(f"report value not understood: {text!r}")


def read_report(path):
    """Categories with their limits, and every marker with its shape and properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report {path} unreadable: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"report {path} lacks the categories or items section")

    limits = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name", "").strip("'")
        if name not in RATIO_OF:
            raise CheckError(f"report {path} has a category that this check does not know: {name}")
        match = re.search(r"[:=] *([0-9.]+)\.?$", category.findtext("description", ""))
        limits[name] = float(match.group(1).rstrip(".")) if match and name not in {"Ant.h", "Ant.i"} else None
    missing = sorted(set(RATIO_OF) - set(limits))
    if missing:
        raise CheckError(f"report {path} lacks the categories {', '.join(missing)}")

    # A marker stands in the cell that holds its whole net, in that cell's coordinates
    layout_names = {}
    cells = root.find("cells")
    for cell in cells.findall("cell") if cells is not None else []:
        if cell.findtext("variant", ""):
            raise CheckError(f"report cell {cell.findtext('name')} is a variant, which this check does not place")
        layout_names[cell.findtext("name", "")] = cell.findtext("layout-name", "") or cell.findtext("name", "")

    markers = []
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        if category not in limits:
            raise CheckError(f"marker in an undeclared category {category!r}")
        cell = item.findtext("cell", "")
        if cell not in layout_names:
            raise CheckError(f"marker in {category} names an undeclared cell {cell!r}")
        shapes, properties = [], {}
        for value in item.find("values").findall("value"):
            kind, content = parse_value(value.text or "")
            if kind == "shape":
                shapes.append(content)
            else:
                properties[content[0]] = content[1]
        if len(shapes) != 1:
            raise CheckError(f"marker in {category} with {len(shapes)} shapes")
        markers.append({"rule": category, "shape": shapes[0], "properties": properties,
                        "cell": layout_names[cell]})
    return limits, markers


class MasterNets:
    """Nets of one kit cell on its own, to tell its inner nets from those that reach a pin."""

    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        self.l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
        self.l2n.threads = 1

        def layer(spec):
            index = layout.find_layer(*spec)
            if index is None:
                return self.l2n.make_layer(f"empty_{spec[0]}_{spec[1]}")
            return self.l2n.make_layer(index, f"layer_{spec[0]}_{spec[1]}")

        active = layer(ACTIVE)
        poly = layer(GATE_POLY)
        contact = layer(CONTACT)
        self.gate = poly & active
        field_poly = poly - active
        self.l2n.register(self.gate, "gate")
        self.l2n.register(field_poly, "field_poly")
        self.stack = {spec: layer(spec) for spec in STACK}
        for region in [self.gate, field_poly, contact] + list(self.stack.values()):
            self.l2n.connect(region)
        self.l2n.connect(self.gate, field_poly)
        self.l2n.connect(self.gate, contact)
        self.l2n.connect(field_poly, contact)
        self.l2n.connect(contact, self.stack[STACK[0]])
        for lower, upper in zip(STACK, STACK[1:]):
            self.l2n.connect(self.stack[lower], self.stack[upper])
        self.l2n.extract_netlist()

        # Pins are the cell's own pin shapes, not those of the cells inside it
        self.pins = []
        for metal, pin in PIN_OF.items():
            pin_index = layout.find_layer(*pin)
            if pin_index is None:
                continue
            label_index = layout.find_layer(pin[0], LABEL_DATATYPE)
            labels = []
            if label_index is not None:
                labels = [shape.text for shape in cell.shapes(label_index).each() if shape.is_text()]
            for shape in cell.shapes(pin_index).each():
                if not shape.is_box() and not shape.is_polygon() and not shape.is_path():
                    continue
                polygon = shape.polygon
                names = [text.string for text in labels if polygon.inside(text.trans.disp.to_p())]
                self.pins.append((metal, polygon, names[0] if names else "?"))
        self.cache = {}

    def net_of_gate(self, polygon):
        """Shapes of the gate's net by metal and the pins it reaches, or None off any gate."""
        net = self.l2n.probe_net(self.gate, inner_point(polygon, self.layout.dbu))
        if net is None:
            return None
        key = net.cluster_id
        if key not in self.cache:
            shapes = {metal: self.l2n.shapes_of_net(net, self.stack[metal], True) for metal in PIN_OF}
            reached = [pin for pin in self.pins
                       if not shapes[pin[0]].is_empty()
                       and not shapes[pin[0]].interacting(kdb.Region(pin[1])).is_empty()]
            self.cache[key] = (shapes, reached)
        return self.cache[key]


def inner_point(polygon, dbu):
    """A point inside a polygon in dbu, as a DPoint in um."""
    trapezoids = sorted(polygon.decompose_trapezoids(), key=lambda part: -part.area())
    centre = trapezoids[0].bbox().center()
    return kdb.DPoint(centre.x * dbu, centre.y * dbu)


class Chip:
    """The top cell with its kit cells, the router's wiring and the DEF's names."""

    def __init__(self, gds, top_name, def_path=None):
        self.layout = kdb.Layout()
        self.layout.read(str(gds))
        tops = [cell for cell in self.layout.top_cells() if cell.name == top_name]
        if not tops:
            raise CheckError(f"no top cell {top_name} in {gds}")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.masters = {}
        self.components = {}
        self.nets = {}
        if def_path:
            self.read_def(def_path)

    def read_def(self, path):
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                if line.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if line.startswith("NETS "):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                    if match:
                        self.components[(match.group(2), int(match.group(3)), int(match.group(4)))] = match.group(1)
                else:
                    name = text.split()[1]
                    head = text.split("+")[0]
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.nets[(component, pin)] = name

    def placements(self, name):
        """Every transformation from a cell to the top cell, arrays included."""
        cell = self.layout.cell(name)
        if cell is None:
            raise CheckError(f"the report names a cell {name} that the GDS lacks")
        if not hasattr(self, "placed"):
            self.placed = {self.top.cell_index(): [kdb.ICplxTrans()]}
        index = cell.cell_index()
        if index not in self.placed:
            found = []
            for parent in cell.each_parent_inst():
                instance = parent.child_inst()
                for outer in self.placements(self.layout.cell(parent.parent_cell_index()).name):
                    found += [outer * inner for inner in instance_transforms(instance)]
            self.placed[index] = found
        return self.placed[index]

    def is_kit_cell(self, cell):
        return not (cell.name.startswith("VIA_") or cell.name.startswith("fill_"))

    def containing_instance(self, box):
        """The kit cell instance whose outline holds the box, with its transformation."""
        found = []
        for instance in self.top.each_overlapping_inst(box):
            cell = instance.cell
            if not self.is_kit_cell(cell):
                continue
            for trans in instance_transforms(instance):
                outline = cell.bbox().transformed(trans)
                if outline.contains(box.p1) and outline.contains(box.p2):
                    found.append((instance, trans))
        return found

    def master_nets(self, cell):
        if cell.cell_index() not in self.masters:
            self.masters[cell.cell_index()] = MasterNets(self.layout, cell)
        return self.masters[cell.cell_index()]

    def wired(self, metal, region):
        """True where the top cell's own wiring or vias touch a region of a metal (top coordinates)."""
        if region.is_empty():
            return False
        layers = [self.layout.find_layer(*spec) for spec in [metal] + VIAS_BESIDE[metal]]
        layers = [index for index in layers if index is not None]
        for polygon in region.each():
            box = polygon.bbox()
            single = kdb.Region(polygon)
            for index in layers:
                for shape in self.top.shapes(index).each_touching(box):
                    if shape.is_text():
                        continue
                    if not single.interacting(kdb.Region(shape.polygon)).is_empty():
                        return True
            for instance in self.top.each_touching_inst(box):
                if not instance.cell.name.startswith("VIA_"):
                    continue
                for trans in instance_transforms(instance):
                    for index in layers:
                        shapes = kdb.Region(instance.cell.begin_shapes_rec(index)).transformed(trans)
                        if not shapes.interacting(single).is_empty():
                            return True
        return False

    def name_of(self, cell, trans):
        """The DEF name of a placed cell, found by the corner of its placement boundary."""
        index = self.layout.find_layer(*BOUNDARY)
        outline = kdb.Box()
        if index is not None:
            outline = cell.bbox(index)
        if outline.empty():
            outline = cell.bbox()
        origin = outline.transformed(trans).p1
        return self.components.get((cell.name, origin.x, origin.y))


def instance_transforms(instance):
    """Every placement of an instance, arrays included."""
    base = instance.cplx_trans
    if not instance.is_regular_array():
        return [base]
    placements = []
    for column in range(instance.na):
        for row in range(instance.nb):
            shift = kdb.ICplxTrans(instance.a * column + instance.b * row)
            placements.append(shift * base)
    return placements


def kind_of(cell_name):
    if "IOPad" in cell_name:
        return "pad"
    if cell_name.startswith("RM_IHPSG13"):
        return "SRAM"
    if cell_name.startswith("bondpad"):
        return "bond pad"
    return "standard cell"


DESIGN_CLASS = {"pad": "core-to-pad net", "SRAM": "net into an SRAM", "standard cell": "routing",
                "bond pad": "bond pad net"}


def classify(chip, rule, polygon):
    """Class and cause of one marker in top coordinates: owner, class name, cause, place and net."""
    dbu = chip.dbu
    box = polygon.bbox()
    where = f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})"
    holders = chip.containing_instance(box)
    if not holders:
        return "design", "top-level drawing", "a gate or diode drawn outside every kit cell", where, None
    if rule in DIODE_RULES:
        instance, trans = holders[0]
        name = chip.name_of(instance.cell, trans) or instance.cell.name
        return ("kit", f"inside {kind_of(instance.cell.name)} {instance.cell.name}",
                f"diode drawing of {name}", where, None)

    for instance, trans in holders:
        found = chip.master_nets(instance.cell).net_of_gate(polygon.transformed(trans.inverted()))
        if found is None:
            continue
        shapes, reached = found
        cell = instance.cell
        name = chip.name_of(cell, trans) or f"{cell.name} at {where}"
        kind = kind_of(cell.name)
        wired = [pin for pin in reached if chip.wired(pin[0], kdb.Region(pin[1].transformed(trans)))]
        if wired:
            pin = wired[0][2]
            net = chip.nets.get((name, pin))
            label = "bond pad net" if kind == "pad" and pin.lower() == "pad" else DESIGN_CLASS[kind]
            return "design", label, f"net {net or '?'} into pin {pin} of {name} ({cell.name})", where, net

        # Wiring that joins an inner net away from any pin is the design's too
        if any(chip.wired(metal, region.transformed(trans)) for metal, region in shapes.items()):
            return ("design", DESIGN_CLASS[kind], f"wiring joins an inner net of {name} ({cell.name}) away from its pins",
                    where, None)
        if reached:
            pins = ", ".join(sorted({pin for _, _, pin in reached}))
            cause = f"net of the unwired pins {pins} of {cell.name}"
        else:
            cause = f"inner net of {cell.name}"
        return "kit", f"inside {kind} {cell.name}", cause, where, None
    return "design", "top-level drawing", "no gate of a kit cell under the marker", where, None


def classify_all(chip, markers, limits, stand_limit, stand_ratio):
    """One result for every marker at every placement of the cell that the report puts it in."""
    # Where a cell is placed over 40 times, 40 placements spread over all are classified, and the
    # rest take their class only if all 40 agree.
    results = []
    for number, marker in enumerate(markers):
        polygon = marker["shape"].to_itype(chip.dbu)
        placements = chip.placements(marker["cell"])
        if not placements:
            raise CheckError(f"marker in {marker['cell']}, which is not placed under the top cell")
        step = max(1, len(placements) // 40)
        sampled = {}
        for index in range(0, len(placements), step):
            sampled[index] = classify(chip, marker["rule"], polygon.transformed(placements[index]))
        if len({(owner, label) for owner, label, *_ in sampled.values()}) > 1:
            sampled = {index: classify(chip, marker["rule"], polygon.transformed(trans))
                       for index, trans in enumerate(placements)}
        ratio = ratio_of(marker)
        for index, trans in enumerate(placements):
            if index in sampled:
                owner, label, cause, where, net = sampled[index]
            else:
                owner, label, cause, _, net = next(iter(sampled.values()))
                centre = polygon.transformed(trans).bbox().center()
                where = f"({centre.x * chip.dbu:.2f}, {centre.y * chip.dbu:.2f})"
            if owner == "design" and stand_limit is not None and limits[marker["rule"]] == stand_limit \
                    and ratio is not None and ratio <= stand_ratio:
                owner = "stands"
            results.append({"rule": marker["rule"], "owner": owner, "class": label, "cause": cause,
                            "where": where, "net": net, "ratio": ratio, "limit": limits[marker["rule"]],
                            "has_diode": marker["properties"].get("has_diode"), "cell": marker["cell"]})
        if (number + 1) % 200 == 0:
            print(f"antenna: {number + 1} of {len(markers)} report markers classified")
    return results


def ratio_of(marker):
    name = RATIO_OF[marker["rule"]]
    return marker["properties"].get(name) if name else None


def main():
    parser = argparse.ArgumentParser(description="Judge the kit's antenna deck report of the chip's GDS")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True, help="standard output and error of the deck run")
    parser.add_argument("--status", required=True, help="'exit N seconds S' from the run")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", help="final DEF, to name instances and nets")
    parser.add_argument("--deck", default="kit", help="name of the deck in the summary")
    parser.add_argument("--may-stand", metavar="LIMIT:RATIO",
                        help="let markers of rules with this limit stand up to this ratio")
    parser.add_argument("--summary")
    parser.add_argument("--json")
    args = parser.parse_args()

    stand_limit = stand_ratio = None
    if args.may_stand:
        stand_limit, stand_ratio = (float(part) for part in args.may_stand.split(":"))

    print(f"antenna: {args.deck} deck on {args.gds}")
    try:
        code, seconds = read_status(args.status)
        if code != 0:
            raise CheckError(f"deck ended with exit code {code}")
        polygons = check_log(args.log)
        print(f"antenna: deck finished in {seconds} s on {polygons} polygons")
        limits, markers = read_report(args.report)
        print(f"antenna: {len(markers)} markers in {len(limits)} rules of {args.report}")
        chip = Chip(args.gds, args.top, args.def_path) if markers else None
        results = classify_all(chip, markers, limits, stand_limit, stand_ratio)
    except CheckError as error:
        print(f"antenna: FAIL {error}")
        if args.summary:
            Path(args.summary).write_text(f"deck: {args.deck}\ngds: {args.gds}\nresult: FAIL {error}\n")
        return 2

    print(f"antenna: {len(markers)} report markers stand for {len(results)} markers on the die")

    by_rule = Counter((result["rule"], result["owner"], result["class"]) for result in results)
    groups = defaultdict(list)
    for result in results:
        groups[(result["owner"], result["rule"], result["class"], result["cause"])].append(result)

    print(f"antenna: {KIT_CELL_POLICY}")
    headings = [("design", "on the design's wiring, which fail the check"), ("kit", "inside kit cells, listed only")]
    if stand_ratio is not None:
        headings.insert(1, ("stands", f"at a ratio up to {stand_ratio:g} against {stand_limit:g}, which may stand"))
    for owner, heading in headings:
        keys = sorted(key for key in groups if key[0] == owner)
        print(f"antenna: {sum(len(groups[key]) for key in keys)} markers {heading}")
        for key in keys:
            members = groups[key]
            ratios = [member["ratio"] for member in members if member["ratio"] is not None]
            ratio_text = f", ratio {max(ratios):.1f} against {members[0]['limit']:g}" if ratios else ""
            places = " ".join(member["where"] for member in members[:4])
            more = f" and {len(members) - 4} more" if len(members) > 4 else ""
            print(f"antenna:   {key[1]} x{len(members)} {key[2]}: {key[3]}{ratio_text} at {places}{more}")

    design = sum(1 for result in results if result["owner"] == "design")
    verdict = "FAIL" if design else "PASS"
    lines = [f"deck: {args.deck}", f"gds: {args.gds}", f"wall time: {seconds} s", f"markers: {len(results)}",
             f"policy: {KIT_CELL_POLICY}", "markers per rule and class:"]
    if not by_rule:
        lines.append("  none")
    for (rule, owner, label), count in sorted(by_rule.items()):
        lines.append(f"  {rule} {owner} {label}: {count}")
    lines.append(f"result: {verdict} ({design} markers on the design's wiring)")
    if args.summary:
        Path(args.summary).write_text("\n".join(lines) + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
    print(f"antenna: {verdict} {design} markers on the design's wiring, "
          f"{sum(1 for result in results if result['owner'] == 'kit')} inside kit cells")
    return 1 if design else 0


if __name__ == "__main__":
    sys.exit(main())
