#!/usr/bin/env python3
# Chip pinout from the final DEF

import argparse
import csv
import difflib
import io
import os
import re
import sys
from pathlib import Path

from layout_def import Layout, LayoutError

# The pad views that the layout was placed with
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LEFS = [PLATFORM / "lef" / "sg13g2_io.lef", PLATFORM / "lef" / "bondpad_70x70.lef"]
BOND_PAD = "bondpad_70x70"
PADS_PER_SIDE = 14
SIDES = ["north", "east", "south", "west"]
COLUMNS = ["pad", "side", "order", "cell", "port", "direction", "drive", "supply", "bond_x_um", "bond_y_um"]
HEADINGS = ["Pad", "Side", "Order", "Pad cell", "Port", "Direction", "Drive", "Supply", "Bond x (um)", "Bond y (um)"]
DIRECTIONS = {"PAD INPUT": "input", "PAD OUTPUT": "output", "PAD INOUT": "inout", "PAD POWER": "supply"}


class PinoutError(Exception):
    pass


def step(message):
    print(f"pinout: {message}", flush=True)


def read_pad_views(paths):
    """Size, class and pins of each LEF macro: {name: {size, class, supplies, pins}}."""
    masters = {}
    for path in paths:
        if not path.is_file():
            raise PinoutError(f"no LEF at {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": None, "class": "", "origin": (0.0, 0.0),
                                                      "supplies": [], "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macro["supplies"].append(pin)
            elif pin and words[0] == "RECT":
                macro["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    for name, macro in masters.items():
        if macro["size"] is None or macro["origin"] != (0.0, 0.0):
            raise PinoutError(f"{name} has no SIZE or a LEF origin other than 0 0")
    return masters


def place(point, size, orient, at):
    """A point of a cell as placed with the DEF orientation, the rotated box's corner at the location."""
    px, py = point
    width, height = size
    turned = {
        "N": (px, py), "S": (width - px, height - py), "W": (height - py, px), "E": (py, width - px),
        "FN": (width - px, py), "FS": (px, height - py), "FW": (py, px), "FE": (height - py, width - px),
    }
    if orient not in turned:
        raise PinoutError(f"unknown orientation {orient}")
    x, y = turned[orient]
    return x + at[0], y + at[1]


def placed_box(component, size):
    width, height = size if component.orient in ("N", "S", "FN", "FS") else size[::-1]
    return (component.x, component.y, component.x + width, component.y + height)


def read_ports(path):
    """Direction, use and pin shape centres of each DEF PIN, in um."""
    ports = {}
    text = Path(path).read_text()
    found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found or not units:
        raise PinoutError(f"{path}: no PINS section or no UNITS")
    scale = float(units[1])
    for statement in found[1].split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if not name or not direction:
            raise PinoutError(f"unparsed PIN: {' '.join(statement.split())[:100]}")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        centres = []
        for shape in re.finditer(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement):
            left, bottom, right, top, x, y = (int(value) for value in shape.groups())
            centres.append(((x + (left + right) / 2) / scale, (y + (bottom + top) / 2) / scale))
        ports[name[1]] = {"net": name[2], "direction": direction[1], "use": use[1] if use else "SIGNAL",
                          "centres": centres}
    return ports


def pinout(def_file):
    """One row per pad, in pad number order."""
    masters = read_pad_views(LEFS)
    try:
        design = Layout(def_file)
    except LayoutError as error:
        raise PinoutError(str(error))
    ports = read_ports(def_file)
    left, bottom, right, top = design.die

    # Connections of pad and bond pad pins, and the supply nets that the special nets give every cell
    connections = {}
    everywhere = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "*":
                everywhere[pin] = net
            else:
                connections[(instance, pin)] = net

    # Find the pads and the bond pads
    pads, bonds = [], []
    for component in design.components.values():
        master = masters.get(component.master)
        if component.master == BOND_PAD:
            bonds.append(component)
        elif master and master["class"] in DIRECTIONS:
            pads.append(component)
        else:
            continue
        if component.x is None:
            raise PinoutError(f"{component.name} is not placed")
    if not pads:
        raise PinoutError(f"{def_file} holds no pad cell")

    # Put each pad on the side whose die edge is nearest, and each bond pad on the pad it touches
    rows = []
    paired = {}
    for bond in bonds:
        box = placed_box(bond, masters[BOND_PAD]["size"])
        touching = [pad for pad in pads if touches(box, placed_box(pad, masters[pad.master]["size"]))]
        if len(touching) != 1:
            raise PinoutError(f"bond pad {bond.name} touches {len(touching)} pad cells")
        if touching[0].name in paired:
            raise PinoutError(f"pad {touching[0].name} has two bond pads")
        paired[touching[0].name] = bond
    for pad in pads:
        master = masters[pad.master]
        box = placed_box(pad, master["size"])
        gaps = {"north": top - box[3], "east": right - box[2], "south": box[1] - bottom, "west": box[0] - left}
        side = min(gaps, key=gaps.get)
        bond = paired.get(pad.name)
        if bond is None:
            raise PinoutError(f"pad {pad.name} has no bond pad")
        rectangles = masters[BOND_PAD]["pins"].get("pad")
        if not rectangles:
            raise PinoutError(f"{BOND_PAD} has no pad pin in its LEF")
        inside = ((min(r[0] for r in rectangles) + max(r[2] for r in rectangles)) / 2,
                  (min(r[1] for r in rectangles) + max(r[3] for r in rectangles)) / 2)
        centre = place(inside, masters[BOND_PAD]["size"], bond.orient, (bond.x, bond.y))

        # Name the net at the bond pad, which must be a port, and hold it to the pad cell's own pins
        net = connections.get((bond.name, "pad"))
        port = next((name for name, value in ports.items() if value["net"] == net), None)
        if net is None or port is None:
            raise PinoutError(f"the bond pad of {pad.name} is on {net}, which is no port")
        rails = {pin: connections.get((pad.name, pin), everywhere.get(pin)) for pin in master["supplies"]}
        if None in rails.values():
            raise PinoutError(f"{pad.name} has an unconnected supply pin")
        kind = DIRECTIONS[master["class"]]
        if kind == "supply":
            # The kit names a supply pad for the pin of the rail that it feeds (sg13g2_IOPadIOVdd feeds iovdd)
            own = pad.master.replace("sg13g2_IOPad", "").lower()
            if own not in rails:
                raise PinoutError(f"cannot tell which rail {pad.master} feeds")
            if rails[own] != net or ports[port]["use"] not in ("POWER", "GROUND"):
                raise PinoutError(f"supply pad {pad.name} is bonded to {net}, its {own} pin is on {rails[own]}")
            direction, supply, drive = ports[port]["use"].lower(), net, ""
        else:
            if connections.get((pad.name, "pad")) != net:
                raise PinoutError(f"{pad.name} has its pad pin on {connections.get((pad.name, 'pad'))}, "
                                  f"its bond pad on {net}")
            if ports[port]["direction"].lower() != kind:
                raise PinoutError(f"port {port} is {ports[port]['direction']} on the {kind} pad {pad.name}")
            direction = kind
            core = "/".join(rails[pin] for pin in master["supplies"] if not pin.startswith("io"))
            ring = "/".join(rails[pin] for pin in master["supplies"] if pin.startswith("io"))
            supply = f"{core} with {ring}"
            strength = re.search(r"(\d+)mA", pad.master)
            if kind != "input" and not strength:
                raise PinoutError(f"no drive in the name of {pad.master}")
            drive = f"{strength[1]} mA" if kind != "input" else ""
        if not any(abs(x - centre[0]) < 1e-3 and abs(y - centre[1]) < 1e-3 for x, y in ports[port]["centres"]):
            raise PinoutError(f"port {port} has no pin shape centred on the bond pad of {pad.name}")
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        rows.append({"side": side, "along": along, "cell": pad.master, "port": port, "direction": direction,
                     "drive": drive, "supply": supply, "bond_x_um": f"{centre[0]:.3f}",
                     "bond_y_um": f"{centre[1]:.3f}"})

    # Number the pads clockwise from the north-west corner, and order each side as the plan does
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"])
        if len(on_side) != PADS_PER_SIDE:
            raise PinoutError(f"the {side} side holds {len(on_side)} pads, not {PADS_PER_SIDE}")
        for order, row in enumerate(on_side, 1):
            row["order"] = order
            clockwise = order if side in ("north", "west") else PADS_PER_SIDE + 1 - order
            row["pad"] = SIDES.index(side) * PADS_PER_SIDE + clockwise
    missing = sorted(set(ports) - {row["port"] for row in rows})
    if missing:
        raise PinoutError(f"no pad for the ports {', '.join(missing)}")
    return sorted(rows, key=lambda row: row["pad"]), design.die


def touches(first, second):
    return first[0] <= second[2] + 1e-6 and second[0] <= first[2] + 1e-6 and \
        first[1] <= second[3] + 1e-6 and second[1] <= first[3] + 1e-6


def write_csv(rows):
    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return text.getvalue()


def write_rst(rows, die):
    cells = [HEADINGS]
    for row in rows:
        cells.append([str(row["pad"]), row["side"], str(row["order"]), f"``{row['cell']}``", f"``{row['port']}``",
                      row["direction"], row["drive"], row["supply"], row["bond_x_um"], row["bond_y_um"]])
    widths = [max(len(line[column]) for line in cells) for column in range(len(HEADINGS))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, format_line(cells[0], widths), rule] + [format_line(line, widths) for line in cells[1:]] + [rule]
    width = die[2] - die[0]
    height = die[3] - die[1]
    text = [
        ".. Generated by scripts/pinout.py from the final DEF; do not edit.",
        "",
        "Pinout",
        "======",
        "",
        f"The chip has {len(rows)} pads, {PADS_PER_SIDE} on each side of a die of {width:,.1f} x {height:,.1f} um.",
        "Pad numbers count clockwise from the north-west corner, starting on the north",
        "side. The order on a side is that of the plan's pad table and of the pad",
        "instance names: west to east on the north and south sides, south to north on",
        "the east and west sides. Bond pad centres are given in um from the lower-left",
        "corner of the die. The supply column gives the core rails and then the I/O",
        "rails of a signal pad, and the rail of a supply pad.",
        "",
    ]
    return "\n".join(text + table) + "\n"


def format_line(values, widths):
    return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


def generate(def_file):
    step(f"reading {def_file}")
    rows, die = pinout(def_file)
    kinds = {}
    for row in rows:
        kinds[row["direction"]] = kinds.get(row["direction"], 0) + 1
    step(f"{len(rows)} pads, {PADS_PER_SIDE} a side, each with its bond pad and port "
         f"({', '.join(f'{number} {kind}' for kind, number in sorted(kinds.items()))})")
    return write_csv(rows), write_rst(rows, die)


def bad_copy(def_file, out, case):
    """Copy the DEF with two input pads swapped (with or without their ports' pins), a pad or bond pad removed,
    or a VDD pad made a VSS pad."""
    design = Layout(def_file)
    vdd_pads = sorted(name for name, component in design.components.items() if component.master == "sg13g2_IOPadVdd")
    if not vdd_pads:
        raise PinoutError("no VDD pad to make a VSS pad")
    pads = sorted(name for name, component in design.components.items()
                  if component.master == "sg13g2_IOPadIn" and "_e" in name)
    if len(pads) < 2:
        raise PinoutError("fewer than two input pads on the east side to swap")
    first, second = pads[:2]
    bond = "IO_BOND_"
    swap = {first: second, second: first, bond + first: bond + second, bond + second: bond + first}
    drop = {"missing": {first, bond + first}, "unbonded": {bond + first}}.get(case, set())
    place_of = {}
    for name in swap:
        component = design.components.get(name)
        if component is None:
            raise PinoutError(f"no component {name} in {def_file}")
        place_of[name] = f"+ {component.status} ( {round(component.x * design.units)} " \
                         f"{round(component.y * design.units)} ) {component.orient} ;"
    ports = {net: pad for net, pins in design.nets.items() for pad in (first, second) if (pad, "pad") in pins}
    if len(ports) != 2:
        raise PinoutError(f"{first} and {second} are not on two ports")
    section = port = None
    pin_lines = {}
    lines = Path(def_file).read_text().splitlines(keepends=True)
    for line in lines:
        words = line.split()
        if words[:1] == ["PINS"]:
            section = "PINS"
        elif words[:2] == ["END", "PINS"]:
            section = None
        elif section == "PINS" and words[:1] == ["-"]:
            port = words[1]
        elif section == "PINS" and port in ports and words[:2] == ["+", "FIXED"]:
            pin_lines[ports[port]] = line
    if len(pin_lines) != 2:
        raise PinoutError(f"the ports of {first} and {second} have no single FIXED pin each")
    with open(out, "w") as target:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - len(drop)} ;\n"
            elif words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[1] in swap:
                if words[1] in drop:
                    continue
                if case.startswith("swapped"):
                    line = f"    - {words[1]} {words[2]} {place_of[swap[words[1]]]}\n"
            elif section == "COMPONENTS" and case == "wrong_rail" and words[:2] == ["-", vdd_pads[0]]:
                line = line.replace("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
            elif section == "PINS" and words[:1] == ["-"]:
                port = words[1]
            elif section == "PINS" and case == "swapped" and port in ports and words[:2] == ["+", "FIXED"]:
                line = pin_lines[first if ports[port] == second else second]
            target.write(line)
    return {"missing": f"{first} and its bond pad removed", "unbonded": f"the bond pad of {first} removed",
            "wrong_rail": f"{vdd_pads[0]} made a VSS pad"}.get(case, f"{first} and {second} swapped")


def self_test(def_file, committed, work):
    """The unchanged DEF must give the committed table, and each bad copy must fail the check."""
    work.mkdir(parents=True, exist_ok=True)
    try:
        _, text = generate(def_file)
    except PinoutError as error:
        step(f"self-test: FAIL, the final DEF itself fails: {error}")
        return 1
    if text != committed.read_text():
        step(f"self-test: FAIL, the final DEF does not give {committed}, so a difference would prove nothing")
        return 1
    step(f"self-test: the final DEF gives {committed} exactly")

    # A swap with the ports' pins moved along must show as a difference, every other case as an error
    good = True
    cases = {"swapped": "a difference", "swapped_pads_only": "an error", "missing": "an error",
             "unbonded": "an error", "wrong_rail": "an error"}
    for case, outcome in cases.items():
        out = work / f"pinout_{case}.def"
        try:
            change = bad_copy(def_file, out, case)
        except (PinoutError, LayoutError) as error:
            step(f"self-test: FAIL, cannot write the {case} case: {error}")
            return 1
        step(f"self-test: case {case}, {change}, in {out}")
        try:
            _, text = generate(out)
            seen = "a difference" if text != committed.read_text() else "no difference"
        except PinoutError as error:
            seen = "an error"
            step(f"self-test: case {case}: {error}")
        if seen == "a difference":
            diff = difflib.unified_diff(committed.read_text().splitlines(), text.splitlines(), lineterm="", n=0)
            for line in list(diff)[2:]:
                step(f"self-test: case {case}: {line}")
        if seen == outcome:
            step(f"self-test: case {case} fails with {outcome}, as it must")
        else:
            step(f"self-test: case {case} should fail with {outcome}, got {seen}")
            good = False
    step(f"self-test {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Write the chip's pinout from the final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--self-test", metavar="COMMITTED_RST",
                        help="run the check on bad copies of the DEF against this committed table")
    parser.add_argument("--work", default="build/views/self_test")
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        step(f"FAIL, no DEF at {args.def_file}")
        return 1
    if args.self_test:
        return self_test(args.def_file, Path(args.self_test), Path(args.work))
    try:
        table, text = generate(args.def_file)
    except PinoutError as error:
        step(f"FAIL, {error}")
        return 1
    for path, content in ((args.csv, table), (args.rst, text)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(content)
            step(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
