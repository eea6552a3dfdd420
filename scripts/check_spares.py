#!/usr/bin/env python3
# Spare cell reach

import argparse
import math
import re
import sys
from collections import defaultdict

from layout_def import Layout, LayoutError, fail, read_lef_masters

KINDS = {
    "NAND2": r"sg13g2_nand2_",
    "NOR2": r"sg13g2_nor2_",
    "inverter": r"sg13g2_inv_",
    "MUX2": r"sg13g2_mux2_",
    "scan flop": r"sg13g2_sdf",
}
INPUTS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "mux2": ("A0", "A1", "S"),
          "sdf": ("D", "SCD", "SCE", "CLK", "RESET_B")}


def input_pins(master):
    for stem, pins in INPUTS.items():
        if master.startswith("sg13g2_" + stem):
            return pins
    return ()


def main():
    parser = argparse.ArgumentParser(description="Check that every core point lies near a complete spare cell group.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance in um")
    parser.add_argument("--step", type=float, default=5.0, help="grid of core points in um")
    parser.add_argument("--span", type=float, default=40.0, help="largest distance of a cell from its group centre")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        print(f"check_spares: reading {args.def_file}")
        layout = Layout(args.def_file)
        masters = read_lef_masters(args.lef)
        core = layout.core()
    except LayoutError as error:
        fail(f"check_spares: FAIL, cannot read: {error}")

    groups = defaultdict(list)
    pattern = re.compile(re.escape(args.prefix) + r"(\d+)_")
    for component in layout.components.values():
        found = pattern.match(component.name)
        if found:
            groups[found[1]].append(component)
    if not groups:
        fail(f"check_spares: FAIL, no cell named {args.prefix}*")

    table = layout.pin_nets()
    tie_nets = set()
    for component in layout.components.values():
        if component.master.startswith("sg13g2_tie"):
            for pin in ("L_LO", "L_HI"):
                if (component.name, pin) in table:
                    tie_nets.add(table[(component.name, pin)])

    problems = []
    centres = []
    for name, members in sorted(groups.items(), key=lambda item: int(item[0])):
        unplaced = [member.name for member in members if member.x is None]
        if unplaced:
            problems.append(f"group {name}: {unplaced[0]} is not placed")
            continue
        points = []
        for member in members:
            width, height, _ = masters.get(member.master, (0.0, 0.0, ""))
            points.append((member.x + width / 2, member.y + height / 2))
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        centres.append((cx, cy))
        for kind, stem in KINDS.items():
            if not any(re.match(stem, member.master) for member in members):
                problems.append(f"group {name}: no {kind}")
        spread = max(math.hypot(x - cx, y - cy) for x, y in points)
        if spread > args.span:
            problems.append(f"group {name}: a cell lies {spread:.1f} um from the group centre")
        for member in members:
            for pin in input_pins(member.master):
                net = table.get((member.name, pin))
                if net not in tie_nets:
                    problems.append(f"group {name}: {member.name}/{pin} is not tied")
    print(f"check_spares: {len(groups)} groups in a core of "
          f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Sample the core on a grid that includes its edges and corners
    def axis(low, high):
        count = max(1, math.ceil((high - low) / args.step))
        return [low + (high - low) * index / count for index in range(count + 1)]

    worst = (0.0, 0.0, 0.0)
    for x in axis(core[0], core[2]):
        for y in axis(core[1], core[3]):
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
            if nearest > worst[0]:
                worst = (nearest, x, y)
    print(f"check_spares: farthest core point ({worst[1]:.1f}, {worst[2]:.1f}) lies {worst[0]:.1f} um "
          f"from a group (limit {args.limit:.1f})")
    if worst[0] > args.limit:
        problems.append(f"core point ({worst[1]:.1f}, {worst[2]:.1f}) is {worst[0]:.1f} um from every group")

    for problem in problems[:20]:
        print(f"check_spares: {problem}")
    if len(problems) > 20:
        print(f"check_spares: and {len(problems) - 20} more")
    print(f"check_spares: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
