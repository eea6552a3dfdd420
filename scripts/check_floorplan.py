#!/usr/bin/env python3
# Floorplan check of a placed layout

import argparse
import copy
import os
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MEMORIES = {
    "u_mem_cov0": "south", "u_mem_cov1": "south", "u_mem_fp0": "north", "u_mem_fp1": "north",
    "u_mem_dump": "north", "u_mem_meas": "north", "u_mem_chan": "north", "u_mem_filt": "north",
}
EPSILON = 0.01

# Covariance logic in the band between the strip pairs
# At least 90% of the module's named cells lie in the band. No strip pin net is longer than
# 500 um, which one repeater carries within the 1.0 ns that a read capture keeps before wire,
# and no register lies over 150 um beyond the least reach that its own pins allow.
BAND_MODULE = "u_core.u_cov_path."
STRIPS = ("u_mem_cov0", "u_mem_cov1", "u_mem_fp0", "u_mem_fp1")
BAND_SHARE = 0.90
PIN_NET_LIMIT = 500.0
PIN_NET_EXCESS = 150.0
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")


def read_settings(path):
    """The plain 'set name value' lines of a Tcl settings file, with variables substituted."""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    values = {}

    def substitute(word):
        word = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m[1], ""), word)
        return re.sub(r"\$(\w+)", lambda m: values.get(m[1], m[0]), word)

    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        found = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not found:
            continue
        name, value = found[1], found[2].strip()
        if value.startswith("{"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += " " + lines[index].strip()
                index += 1
            value = value[1:value.rindex("}")]
        elif value.startswith("[list"):
            value = value[len("[list"):value.rindex("]")]
        values[name] = substitute(value)
    return values


def read_lef(paths):
    """Sizes and classes of macros and cells, the rectangles of their signal pins, and the pins' directions."""
    sizes, pins, kinds, directions = {}, {}, {}, {}
    for path in paths:
        macro = pin = None
        obstruction = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, obstruction = words[1], None, False
                pins[macro] = {}
            elif not macro:
                continue
            elif words[0] == "OBS":
                obstruction = True
            elif obstruction:
                obstruction = words != ["END"]
            elif words[0] == "CLASS" and pin is None:
                kinds[macro] = words[1]
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "USE" and pin and words[1] != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin:
                pins[macro].setdefault(pin, []).append(tuple(map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins, kinds, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"components": {}, "blockages": [], "pins": {}, "nets": {}, "routes": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    unit = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / unit for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found[1] if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if place is None:
            design["components"][unescape(words[1])] = {"master": words[2], "placed": False}
            continue
        x, y, orient = int(words[place + 2]) / unit, int(words[place + 3]) / unit, words[place + 5]
        design["components"][unescape(words[1])] = {"master": words[2], "placed": True, "x": x, "y": y, "orient": orient}
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            numbers = [int(value) / unit for value in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
            design["blockages"].append({"soft": "+ SOFT" in entry, "box": tuple(numbers[:4])})
    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) > 4 and words[0] == "-":
            design["pins"][unescape(words[1])] = unescape(words[words.index("NET") + 1])
    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["routes"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    design["special"] = {}
    for entry in section("SPECIALNETS").split(";"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            name = unescape(words[1])
            design["special"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
            terms = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            design["nets"].setdefault(name, terms)
    core = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / unit, int(y) / unit, int(count) * int(step) / unit if int(step) else 0.0)
                      for x, y, _, count, _, step, _ in core]
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, component, sizes):
    """A point of the master's frame, in the die's frame (orientations that keep the box upright)."""
    width, height = sizes[component["master"]]
    x, y = point
    orient = component["orient"]
    if orient == "N":
        pass
    elif orient == "S":
        x, y = width - x, height - y
    elif orient == "FN":
        x = width - x
    elif orient == "FS":
        y = height - y
    elif orient == "W":
        x, y = height - y, x
    elif orient == "E":
        x, y = y, width - x
    elif orient == "FW":
        x, y = y, x
    elif orient == "FE":
        x, y = height - y, width - x
    return component["x"] + x, component["y"] + y


def pin_side(component, sizes, pins, names=None):
    """The edge of the placed box nearest the middle of the chosen signal pins."""
    rects = [rect for pin, shapes in pins[component["master"]].items() if names is None or pin in names for rect in shapes]
    if not rects:
        return None
    x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
    y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
    px, py = transform((x, y), component, sizes)
    x1, y1, x2, y2 = box_of(component, sizes)
    gaps = {"west": px - x1, "east": x2 - px, "south": py - y1, "north": y2 - py}
    return min(gaps, key=gaps.get)


def edge_side(component, sizes):
    """The side to which the master's bottom edge, where every pad cell has its bond pin, is turned."""
    width, _ = sizes[component["master"]]
    px, py = transform((width / 2, 0.0), component, sizes)
    x1, y1, x2, y2 = box_of(component, sizes)
    gaps = {"west": px - x1, "east": x2 - px, "south": py - y1, "north": y2 - py}
    return min(gaps, key=gaps.get)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin - EPSILON and b[0] < a[2] + margin - EPSILON and a[1] < b[3] + margin - EPSILON and b[1] < a[3] + margin - EPSILON


def gap_between(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0 or dy == 0 else min(dx, dy)


class Checker:
    def __init__(self, design, settings, lef, utilization, margin):
        self.design, self.settings, self.utilization, self.margin = design, settings, utilization, margin
        self.sizes, self.pins, self.kinds, self.directions = lef
        self.results = {}
        self.pad_centres = {}

    def record(self, name, problems, figure):
        self.results[name] = problems
        print(f"check_floorplan: {'PASS' if not problems else 'FAIL'} {name}: {figure}")
        for problem in problems[:10]:
            print(f"check_floorplan:     {problem}")
        if len(problems) > 10:
            print(f"check_floorplan:     and {len(problems) - 10} more")

    def number(self, name):
        return float(self.settings[name])

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise SystemExit("check_floorplan: the DEF has no rows")
        row_height = self.number("row_height")
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)

    def placed(self):
        return {name: part for name, part in self.design["components"].items() if part["placed"] and part["master"] in self.sizes}

    def memories(self):
        found = {}
        for name, part in self.placed().items():
            if self.kinds.get(part["master"]) != "BLOCK":
                continue
            for memory in MEMORIES:
                if f"{memory}." in name or name.endswith(memory):
                    found.setdefault(memory, []).append((name, part))
        return found

    def check_core(self):
        x1, y1, x2, y2 = self.core()
        problems = []
        if abs((x2 - x1) - (y2 - y1)) > self.number("row_height") + EPSILON:
            problems.append(f"core is {x2 - x1:.2f} x {y2 - y1:.2f} um, not square")
        self.record("core", problems, f"{x2 - x1:.2f} x {y2 - y1:.2f} um")

    def check_utilization(self):
        x1, y1, x2, y2 = self.core()
        used = 0.0
        for part in self.placed().values():
            kind = self.kinds.get(part["master"])
            if kind in ("CORE", "BLOCK") and not part["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                box = box_of(part, self.sizes)
                if box[0] >= x1 - EPSILON and box[2] <= x2 + EPSILON and box[1] >= y1 - EPSILON and box[3] <= y2 + EPSILON:
                    used += (box[2] - box[0]) * (box[3] - box[1])
        share = used / ((x2 - x1) * (y2 - y1))
        problems = []
        if share < self.utilization - 0.01:
            problems.append(f"cells and macros fill {share:.1%} of the core, under the {self.utilization:.0%} it was sized for")
        if share > self.utilization + self.margin:
            problems.append(f"cells and macros fill {share:.1%} of the core, over {self.utilization + self.margin:.0%}")
        self.record("utilization", problems, f"{share:.1%} of the core")

    def check_pads(self):
        die = self.design["die"]
        pad_name = {inst: net for net, terms in self.design["nets"].items() for inst, pin in terms if pin == "pad"}
        port_of = {net: pin for pin, net in self.design["pins"].items()}
        sides = {"north": [], "east": [], "south": [], "west": []}
        problems = []
        for name, part in self.placed().items():
            if not part["master"].startswith("sg13g2_IOPad"):
                continue
            box = box_of(part, self.sizes)
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance = {"west": middle[0] - die[0], "east": die[2] - middle[0], "south": middle[1] - die[1], "north": die[3] - middle[1]}
            side = min(distance, key=distance.get)
            token = SUPPLY_PADS.get(part["master"]) or port_of.get(pad_name.get(name), pad_name.get(name, "?"))
            along = middle[0] if side in ("north", "south") else middle[1]
            sides[side].append((along, token, name))
            self.pad_centres[token] = middle
            facing = edge_side(part, self.sizes)
            if facing != side:
                problems.append(f"{name} on the {side} side has its bond edge to the {facing}")
        for side, found in sides.items():
            wanted = self.settings[f"pads_{side}"].split()
            order = [token for _, token, _ in sorted(found)]
            if order != wanted:
                problems.append(f"{side} side holds {' '.join(order)}, not {' '.join(wanted)}")
        self.record("pads", problems, ", ".join(f"{len(found)} {side}" for side, found in sides.items()))

    def check_macros(self):
        x1, y1, x2, y2 = self.core()
        channel, gap, band, pin_channel = (self.number(name) for name in ("macro_channel", "strip_gap", "strip_band", "pin_channel"))
        found = self.memories()
        problems = []
        boxes = {}
        for memory, facing in MEMORIES.items():
            if len(found.get(memory, [])) != 1:
                problems.append(f"{memory}: {len(found.get(memory, []))} macros found, not one")
                continue
            name, part = found[memory][0]
            boxes[memory] = box_of(part, self.sizes)
            side = pin_side(part, self.sizes, self.pins)
            if side != facing:
                problems.append(f"{memory}: pins face {side} ({ORIENTATIONS.get(part['orient'], part['orient'])}), not {facing}")
        if problems:
            return self.record("macros", problems, "macros missing")

        def near(value, wanted, what):
            if abs(value - wanted) > EPSILON:
                problems.append(f"{what} at {value:.3f}, not {wanted:.3f}")

        cov0, cov1, fp0, fp1 = (boxes[name] for name in ("u_mem_cov0", "u_mem_cov1", "u_mem_fp0", "u_mem_fp1"))
        near(cov0[3], y2, "u_mem_cov0 top")
        near(cov1[3], y2, "u_mem_cov1 top")
        near(cov1[2], x2 - channel, "strip block east end")
        near(cov1[0] - cov0[2], gap, "gap between the covariance banks")
        near(fp1[0] - fp0[2], gap, "gap between the F*P banks")
        near(fp0[0], cov0[0], "u_mem_fp0 west edge")
        near(fp1[0], cov1[0], "u_mem_fp1 west edge")
        near(cov0[1] - fp0[3], band, "band between the strip pairs")
        dump, meas, chan, filt = (boxes[name] for name in ("u_mem_dump", "u_mem_meas", "u_mem_chan", "u_mem_filt"))
        near(dump[1], y1, "u_mem_dump bottom")
        near(dump[0], x1 + channel, "u_mem_dump west edge")
        if dump[2] > (x1 + x2) / 2 + channel:
            problems.append("u_mem_dump reaches past the west half")
        near(meas[1], y1, "u_mem_meas bottom")
        near(meas[2], x2 - channel, "host column east edge")
        near(chan[1] - meas[3], pin_channel, "pin channel above u_mem_meas")
        near(filt[1] - chan[3], pin_channel, "pin channel above u_mem_chan")
        near(chan[0], meas[0], "u_mem_chan west edge")
        near(filt[0], meas[0], "u_mem_filt west edge")
        clock = self.settings.get("clock_pad")
        if clock not in self.pad_centres:
            problems.append(f"no pad found for {clock}")
        elif not cov0[0] - channel - EPSILON <= self.pad_centres[clock][0] <= cov0[0] + EPSILON:
            problems.append(f"{clock} pad centre at x {self.pad_centres[clock][0]:.1f}, not over the channel at the strip block's west end")
        names = list(boxes)
        for first in range(len(names)):
            box = boxes[names[first]]
            if box[0] < x1 - EPSILON or box[2] > x2 + EPSILON or box[1] < y1 - EPSILON or box[3] > y2 + EPSILON:
                problems.append(f"{names[first]} lies outside the core")
            for second in range(first + 1, len(names)):
                spacing = gap_between(box, boxes[names[second]])
                if spacing < channel - EPSILON:
                    problems.append(f"{names[first]} and {names[second]} are {spacing:.1f} um apart, under {channel:g}")
        self.record("macros", problems, f"{len(boxes)} memories")

    def check_keepouts(self):
        halo = self.number("macro_halo")
        macros = [box_of(part, self.sizes) for part in self.placed().values() if self.kinds.get(part["master"]) == "BLOCK"]
        soft = [blockage["box"] for blockage in self.design["blockages"] if blockage["soft"]]
        x1, y1, x2, y2 = self.core()
        problems, crowded = [], 0
        cells = [(name, part) for name, part in self.placed().items() if self.kinds.get(part["master"]) == "CORE"]
        for name, part in cells:
            box = box_of(part, self.sizes)
            if box[0] < x1 - EPSILON or box[2] > x2 + EPSILON or box[1] < y1 - EPSILON or box[3] > y2 + EPSILON:
                problems.append(f"{name} lies outside the core")
            if any(overlaps(box, macro, halo) for macro in macros):
                problems.append(f"{name} lies within {halo:g} um of a macro")
            if any(overlaps(box, channel) for channel in soft):
                crowded += 1
        if not soft:
            problems.append("no soft blockage keeps the side channels of the strips open")
        limit = 0.02 * len(cells)
        if crowded > limit:
            problems.append(f"{crowded} cells stand in the side channels, over 2% of the cells")
        self.record("keepouts", problems, f"{len(cells)} cells, {crowded} in {len(soft)} channel blockages")

    def check_layers(self):
        problems = []
        low, high = self.settings.get("signal_layers", "?-?").split("-")
        top = LAYER_ORDER.index("Metal5")
        if high not in LAYER_ORDER or LAYER_ORDER.index(high) > top:
            problems.append(f"signal layers reach {high}, over Metal5")
        supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
        for net, layers in self.design["routes"].items():
            above = [layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
            if above:
                problems.append(f"signal net {net} is routed on {' '.join(sorted(above))}")
        for net, layers in self.design["special"].items():
            if net not in supplies and any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top for layer in layers):
                problems.append(f"special net {net} is routed above Metal5")
        routed = sum(1 for layers in self.design["routes"].values() if layers)
        self.record("layers", problems, f"signals on {low} to {high}, {routed} nets routed")

    def band(self):
        """The box between the covariance pair and the F*P pair, or None when a strip is missing."""
        found = self.memories()
        if any(len(found.get(name, [])) != 1 for name in STRIPS):
            return None
        cov0, cov1, fp0, fp1 = (box_of(found[name][0][1], self.sizes) for name in STRIPS)
        return (min(cov0[0], fp0[0]), max(fp0[3], fp1[3]), max(cov1[2], fp1[2]), min(cov0[1], cov1[1]))

    def check_band(self):
        band = self.band()
        if band is None:
            return self.record("band", ["the four strip macros are not all placed"], "no band")
        cells = [(name, part) for name, part in self.placed().items()
                 if name.startswith(BAND_MODULE) and self.kinds.get(part["master"]) == "CORE"]
        if not cells:
            return self.record("band", [f"no placed cell named {BAND_MODULE}*"], "no cells")
        outside = []
        for name, part in cells:
            box = box_of(part, self.sizes)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not (band[0] <= x <= band[2] and band[1] <= y <= band[3]):
                outside.append((name, x, y))
        share = 1.0 - len(outside) / len(cells)
        problems = []
        if share < BAND_SHARE:
            problems.append(f"{share:.1%} of the {BAND_MODULE}* cells lie in the band, under {BAND_SHARE:.0%}")
            problems += [f"{name} at ({x:.1f}, {y:.1f})" for name, x, y in outside[:5]]
        self.record("band", problems, f"{len(cells) - len(outside)} of {len(cells)} {BAND_MODULE}* cells ({share:.1%}) "
                    f"in the band x {band[0]:.1f} to {band[2]:.1f}, y {band[1]:.1f} to {band[3]:.1f}")

    def pin_point(self, instance, pin):
        part = self.design["components"][instance]
        rects = self.pins.get(part["master"], {}).get(pin)
        if not rects:
            box = box_of(part, self.sizes)
            return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        return transform((x, y), part, self.sizes)

    def check_pin_nets(self):
        found = self.memories()
        if any(len(found.get(name, [])) != 1 for name in STRIPS):
            return self.record("pin_nets", ["the four strip macros are not all placed"], "no strips")
        net_of, driver, pins_of = {}, {}, {}
        for net, terms in self.design["nets"].items():
            for instance, pin in terms:
                net_of[(instance, pin)] = net
                pins_of.setdefault(instance, []).append(pin)
                part = self.design["components"].get(instance)
                if part and self.directions.get((part["master"], pin)) == "OUTPUT":
                    driver[net] = (instance, pin)

        def master(instance):
            return self.design["components"][instance]["master"]

        def inputs(instance):
            return [pin for pin in pins_of[instance] if self.directions.get((master(instance), pin)) == "INPUT"]

        def outputs(instance):
            return [pin for pin in pins_of[instance] if self.directions.get((master(instance), pin)) == "OUTPUT"]

        # Follow buffers, delay cells and inverters from a macro pin to the registers at its other end
        def registers(instance, pin):
            ends, other = [], 0
            if self.directions.get((master(instance), pin)) == "OUTPUT":
                pending, seen = [net_of[(instance, pin)]], set()
                while pending:
                    net = pending.pop()
                    seen.add(net)
                    for load, load_pin in self.design["nets"][net]:
                        if load == instance or load not in self.design["components"]:
                            continue
                        if self.directions.get((master(load), load_pin)) != "INPUT":
                            continue
                        if PASS_THROUGH.match(master(load)):
                            pending += [net_of[(load, out)] for out in outputs(load) if net_of[(load, out)] not in seen]
                        elif REGISTER.match(master(load)):
                            ends.append((load, load_pin))
                        else:
                            other += 1
                return ends, other
            net = net_of.get((instance, pin))
            for _ in range(64):
                if net not in driver:
                    return ends, 1
                source, source_pin = driver[net]
                if REGISTER.match(master(source)):
                    return [(source, source_pin)], 0
                if not PASS_THROUGH.match(master(source)):
                    return ends, 1
                net = net_of.get((source, inputs(source)[0])) if inputs(source) else None
            return ends, 1

        # Measure each register's longest pin net, and how far that exceeds the least it could be
        reach, other = {}, 0
        for memory in STRIPS:
            name, part = found[memory][0]
            for pin in self.pins.get(part["master"], {}):
                if "CLK" in pin or (name, pin) not in net_of:
                    continue
                ends, unmatched = registers(name, pin)
                other += unmatched
                for register, register_pin in ends:
                    reach.setdefault(register, []).append((self.pin_point(name, pin), self.pin_point(register, register_pin), f"{memory}/{pin}"))
        if not reach:
            return self.record("pin_nets", ["no strip macro pin reaches a register"], "nothing measured")
        figures = []
        for register, nets in reach.items():
            xs = [pin[0] for pin, _, _ in nets]
            ys = [pin[1] for pin, _, _ in nets]
            least = (max(xs) - min(xs) + max(ys) - min(ys)) / 2
            length, pin = max((abs(p[0] - r[0]) + abs(p[1] - r[1]), label) for p, r, label in nets)
            figures.append((length, length - least, pin, register))
        problems = [f"{pin} to {register}: {length:.1f} um, over {PIN_NET_LIMIT:g}"
                    for length, _, pin, register in sorted(figures, reverse=True) if length > PIN_NET_LIMIT]
        problems += [f"{pin} to {register}: {excess:.1f} um beyond its least reach, over {PIN_NET_EXCESS:g}"
                     for _, excess, pin, register in sorted(figures, key=lambda item: -item[1]) if excess > PIN_NET_EXCESS]
        length, _, pin, register = max(figures)
        _, excess, excess_pin, excess_register = max(figures, key=lambda item: item[1])
        nets = sum(len(item) for item in reach.values())
        self.record("pin_nets", problems, f"{nets} strip pin nets to {len(reach)} registers, longest {length:.1f} um "
                    f"({pin} to {register}), largest excess {excess:.1f} um ({excess_pin} to {excess_register}), "
                    f"{other} pins with logic or a tie in front")

    def run(self):
        for check in (self.check_core, self.check_utilization, self.check_pads, self.check_macros, self.check_keepouts, self.check_layers,
                      self.check_band, self.check_pin_nets):
            check()
        return [name for name, problems in self.results.items() if problems]


def self_test(design, settings, lef, args):
    """Feed the checker one bad layout for each rule and see that rule fail."""
    print("check_floorplan: self-test, each case must fail its own check")
    sizes = lef[0]

    def turn_memory(copied, _settings):
        name = next(name for name in copied["components"] if "u_mem_cov0." in name and lef[2].get(copied["components"][name]["master"]) == "BLOCK")
        copied["components"][name]["orient"] = "FS"

    def swap_pads(copied, _settings):
        pads = sorted((part["y"], name) for name, part in copied["components"].items()
                      if part["placed"] and part["master"].startswith("sg13g2_IOPad") and part["x"] < copied["die"][2] / 8)
        first, second = copied["components"][pads[1][1]], copied["components"][pads[2][1]]
        first["y"], second["y"] = second["y"], first["y"]

    def turn_pad(copied, _settings):
        name = next(name for name, part in copied["components"].items() if part["placed"] and part["master"] == "sg13g2_IOPadIn")
        part = copied["components"][name]
        part["orient"] = {"N": "S", "S": "N", "W": "E", "E": "W", "FN": "FS", "FS": "FN", "FW": "FE", "FE": "FW"}[part["orient"]]

    def cell_in_halo(copied, _settings):
        memory = next(part for name, part in copied["components"].items() if "u_mem_meas." in name and lef[2].get(part["master"]) == "BLOCK")
        cell = next(part for part in copied["components"].values() if part["placed"] and lef[2].get(part["master"]) == "CORE")
        box = box_of(memory, sizes)
        cell["x"], cell["y"] = box[0] + 10.0, box[3] + 0.5

    def move_clock_pad(copied, _settings):
        pad = next(part for name, part in copied["components"].items() if part["placed"] and "clk_core" in name and part["master"] == "sg13g2_IOPadIn")
        pad["x"] += 200.0

    def high_layers(_copied, changed):
        changed["signal_layers"] = "Metal2-TopMetal1"

    def wide_core(copied, _settings):
        copied["rows"] = [(x, y, width * 1.3) for x, y, width in copied["rows"]]

    def band_cells_out(copied, _settings):
        for name, part in copied["components"].items():
            if name.startswith(BAND_MODULE) and part["placed"]:
                part["y"] -= 600.0

    def capture_far(copied, _settings):
        memory = next(name for name, part in copied["components"].items() if "u_mem_cov0." in name and lef[2].get(part["master"]) == "BLOCK")
        for terms in copied["nets"].values():
            if (memory, "A_DOUT[0]") in terms:
                for name, _pin in terms:
                    if name != memory:
                        copied["components"][name]["x"] += 400.0

    cases = [("macros", turn_memory), ("pads", swap_pads), ("pads", turn_pad), ("macros", move_clock_pad),
             ("keepouts", cell_in_halo), ("layers", high_layers), ("core", wide_core),
             ("band", band_cells_out), ("pin_nets", capture_far)]
    passed = failed = 0
    for rule, damage in cases:
        copied, changed = copy.deepcopy(design), dict(settings)
        damage(copied, changed)
        print(f"check_floorplan: case {damage.__name__}")
        checker = Checker(copied, changed, lef, args.utilization, args.margin)
        checker.run()
        if checker.results.get(rule):
            passed += 1
            print(f"check_floorplan: case {damage.__name__} caught by {rule}")
        else:
            failed += 1
            print(f"check_floorplan: case {damage.__name__} NOT caught by {rule}")

    # Check the hand-written case of a scattered covariance path
    case = Path(__file__).resolve().parent.parent / "tests" / "cases" / "cov_band_scattered.def"
    print(f"check_floorplan: case {case.name}")
    checker = Checker(read_def(case), dict(settings), lef, args.utilization, args.margin)
    checker.check_band()
    checker.check_pin_nets()
    for rule in ("band", "pin_nets"):
        if checker.results.get(rule):
            passed += 1
            print(f"check_floorplan: case {case.name} caught by {rule}")
        else:
            failed += 1
            print(f"check_floorplan: case {case.name} NOT caught by {rule}")
    print(f"self-test: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("settings", help="flow settings (Tcl)")
    parser.add_argument("--utilization", type=float, help="share of the core that cells and macros were sized to fill")
    parser.add_argument("--margin", type=float, default=0.10, help="growth over that share allowed to scan flops and repair")
    parser.add_argument("--self-test", action="store_true", help="also check that each rule fails on a damaged copy")
    args = parser.parse_args()

    for path in (args.def_file, args.settings):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, {path} does not exist")
    settings = read_settings(args.settings)
    if args.utilization is None:
        args.utilization = float(settings["utilization"])
    lefs = [settings[name] for name in ("tech_lef", "cell_lef", "io_lef", "bondpad_lef")] + settings["macro_lefs"].split()
    lef = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    failing = Checker(design, settings, lef, args.utilization, args.margin).run()
    good = not failing
    if args.self_test:
        good = self_test(design, settings, lef, args) and good
    print(f"check_floorplan: {'PASS' if not failing else 'FAIL ' + ' '.join(failing)}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
