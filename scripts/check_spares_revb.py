#!/usr/bin/env python3
# Spare cells after a metal ECO

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from check_spares import KINDS, input_pins
from layout_def import Layout, LayoutError, fail, read_lef_masters

OUTPUTS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "sdf": "Q"}


def output_pin(master):
    for stem, pin in OUTPUTS.items():
        if master.startswith("sg13g2_" + stem):
            return pin
    return None


def kind_of(master):
    for kind, stem in KINDS.items():
        if re.match(stem, master):
            return kind
    return None


def farthest(core, step, points):
    """Farthest point of a grid over the core, edges and corners included, from a set of points."""
    if not points:
        return math.inf, core[0], core[1]
    axes = []
    for low, high in ((core[0], core[2]), (core[1], core[3])):
        count = max(1, math.ceil((high - low) / step))
        axes.append(numpy.array([low + (high - low) * index / count for index in range(count + 1)]))
    grid_x, grid_y = numpy.meshgrid(axes[0], axes[1], indexing="ij")
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for x, y in points:
        numpy.minimum(nearest, numpy.hypot(grid_x - x, grid_y - y), out=nearest)
    index = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    return float(nearest[index]), float(grid_x[index]), float(grid_y[index])


def check(def_file, args, say):
    """Return the problems of a layout's spare cells, and the cells found in use."""
    say(f"reading {def_file}")
    layout = Layout(def_file)
    masters = read_lef_masters(args.lef)
    core = layout.core()
    table = layout.pin_nets()

    # Sort the spare cells into their groups, tie cells apart
    pattern = re.compile(re.escape(args.prefix) + r"(\d+)_")
    cells = defaultdict(list)
    ties = defaultdict(list)
    for component in layout.components.values():
        found = pattern.match(component.name)
        if not found:
            continue
        if component.master.startswith("sg13g2_tie"):
            ties[found[1]].append(component)
        else:
            cells[found[1]].append(component)
    if not cells:
        raise LayoutError(f"no cell named {args.prefix}*")

    problems = []
    used = []
    unused = defaultdict(list)
    complete = []
    totals = defaultdict(int)
    for group, members in sorted(cells.items(), key=lambda item: int(item[0])):
        tie_nets = {table[(tie.name, pin)] for tie in ties[group] for pin in ("L_LO", "L_HI") if (tie.name, pin) in table}
        unplaced = [member.name for member in members + ties[group] if member.x is None]
        if unplaced:
            problems.append(f"group {group}: {unplaced[0]} is not placed")
            continue
        points = []
        kinds_left = set()
        for member in ties[group]:
            width, height, _ = masters.get(member.master, (0.0, 0.0, ""))
            points.append((member.x + width / 2, member.y + height / 2))
        for member in members:
            width, height, _ = masters.get(member.master, (0.0, 0.0, ""))
            centre = (member.x + width / 2, member.y + height / 2)
            points.append(centre)
            kind = kind_of(member.master)
            if kind is None:
                problems.append(f"group {group}: {member.name} is a {member.master}, no spare kind")
                continue
            totals[kind] += 1

            # A cell is in use once any of its pins is on a net other than its group's tie nets
            output = output_pin(member.master)
            nets = {pin: table.get((member.name, pin)) for pin in (*input_pins(member.master), output)}
            foreign = {pin: net for pin, net in nets.items() if net is not None and net not in tie_nets}
            for pin in input_pins(member.master):
                if nets[pin] is None:
                    problems.append(f"group {group}: {member.name}/{pin} is open")
            if not foreign:
                unused[kind].append(centre)
                kinds_left.add(kind)
                continue
            used.append((member.name, member.master, foreign))
            out_net = nets[output]
            loads = [entry for entry in layout.nets.get(out_net, []) if entry != (member.name, output)] if out_net else []
            if out_net is None or out_net in tie_nets or not loads:
                problems.append(f"group {group}: {member.name} is connected ({', '.join(foreign)}) "
                                f"but its {output} drives nothing")
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        spread = max(math.hypot(x - centre_x, y - centre_y) for x, y in points)
        if spread > args.span:
            problems.append(f"group {group}: a cell lies {spread:.1f} um from the group centre")
        if kinds_left == set(KINDS):
            complete.append((centre_x, centre_y))

    # Report the cells in use with the nets that the ECO gave them
    say(f"{len(cells)} groups, {sum(totals.values())} spare cells, {len(used)} in use")
    for name, master, foreign in used:
        joined = ", ".join(f"{pin} {net}" for pin, net in foreign.items())
        say(f"in use: {name} ({master}): {joined}")
    for kind in KINDS:
        say(f"{kind}: {len(unused[kind])} of {totals[kind]} unused")

    # Measure the reach of the complete groups against the limit, and of each kind's unused cells
    reach, x, y = farthest(core, args.step, complete)
    say(f"{len(complete)} of {len(cells)} groups still hold an unused cell of every kind; farthest core point "
        f"({x:.1f}, {y:.1f}) lies {reach:.1f} um from one (limit {args.limit:.1f})")
    if reach > args.limit:
        problems.append(f"core point ({x:.1f}, {y:.1f}) is {reach:.1f} um from every group with all kinds unused")
    for kind in KINDS:
        reach, x, y = farthest(core, args.step, unused[kind])
        say(f"unused {kind} cells: farthest core point ({x:.1f}, {y:.1f}) lies {reach:.1f} um from one")
        if reach > args.limit:
            problems.append(f"core point ({x:.1f}, {y:.1f}) is {reach:.1f} um from every unused {kind}")

    # Hold every spare cell to its place in the reference layout
    if args.reference:
        reference = Layout(args.reference, want_nets=False)
        mine = {name: component for name, component in layout.components.items() if pattern.match(name)}
        theirs = {name: component for name, component in reference.components.items() if pattern.match(name)}
        for name in sorted(set(theirs) - set(mine)):
            problems.append(f"{name} of {args.reference} is missing")
        for name in sorted(set(mine) - set(theirs)):
            problems.append(f"{name} is not in {args.reference}")
        moved = [name for name in sorted(set(mine) & set(theirs))
                 if (mine[name].master, mine[name].x, mine[name].y, mine[name].orient)
                 != (theirs[name].master, theirs[name].x, theirs[name].y, theirs[name].orient)]
        for name in moved:
            problems.append(f"{name} differs from {args.reference} in master or place")
        say(f"{len(set(mine) & set(theirs)) - len(moved)} of {len(theirs)} spare and tie cells of "
            f"{args.reference} in place")
    return problems, [name for name, _, _ in used]


def rewrite_def(def_file, out, edits):
    """Copy a DEF with its NETS and COMPONENTS lines edited; each edit must apply exactly once."""
    applied = defaultdict(int)
    with open(def_file) as source, open(out, "w") as target:
        for line in source:
            for key, (old, new) in edits.items():
                if old in line:
                    line = line.replace(old, new, 1)
                    applied[key] += 1
            target.write(line)
    for key in edits:
        if applied[key] != 1:
            raise LayoutError(f"edit {key} applied {applied[key]} times")


def self_test(args, say):
    """Run the check on altered copies, each of which must give exactly the verdict that it was made for."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    layout = Layout(args.def_file)
    table = layout.pin_nets()
    ties = {}
    for name, component in layout.components.items():
        if name.startswith(args.prefix) and component.master.startswith("sg13g2_tie"):
            ties[table.get((name, "L_LO"))] = name
    spare = [name for name in layout.components if name.startswith(args.prefix)]
    real_nets = [net for net, pins in layout.nets.items() if not net.startswith(args.prefix) and len(pins) >= 2
                 and net not in layout.components and all(pin in ("A", "B", "Y", "X", "D", "Q") for _, pin in pins)]
    if len(real_nets) < 3:
        raise LayoutError("fewer than three plain signal nets to join spare cells to")

    # Pick unused cells of three kinds, tied as the release ties them
    def pick(stem, pin):
        for name in spare:
            if layout.components[name].master.startswith(stem) and table.get((name, pin)) in ties:
                return name, table[(name, pin)]
        raise LayoutError(f"no tied {stem} cell")

    nand, nand_net = pick("sg13g2_nand2", "A")
    inverter, inverter_net = pick("sg13g2_inv", "A")
    mux, mux_net = pick("sg13g2_mux2", "A0")
    flop = next(name for name in spare if layout.components[name].master.startswith("sg13g2_sdf"))
    site = layout.rows[0].step
    place = layout.components[flop]
    old_place = f"- {flop} {place.master} + PLACED ( {round(place.x * layout.units)} {round(place.y * layout.units)} )"
    new_place = f"- {flop} {place.master} + PLACED ( {round((place.x + site) * layout.units)} {round(place.y * layout.units)} )"
    first, second, third = real_nets[:3]
    cases = [
        ("open_input", {"open": (f"( {nand} A )", "")}, [f"{nand}/A is open"], []),
        ("dangling", {"take": (f"( {inverter} A )", ""), "join": (f"- {first} ", f"- {first} ( {inverter} A ) ")},
         [f"{inverter} is connected (A) but its Y drives nothing"], [inverter]),
        ("in_use", {"take": (f"( {mux} A0 )", ""), "join": (f"- {second} ", f"- {second} ( {mux} A0 ) "),
                    "drive": (f"- {third} ", f"- {third} ( {mux} X ) ")}, [], [mux]),
        ("moved", {"move": (old_place, new_place)}, [f"{flop} differs from"], []),
    ]
    # Judge each case by what it adds to the layout's own findings
    base_problems, base_used = check(args.def_file, args, lambda message: None)
    say(f"self-test: the layout itself gives {len(base_problems)} problems and {len(base_used)} cells in use")
    good = True
    for name, edits, expected, in_use in cases:
        copy = work / f"{name}.def"
        say(f"self-test: {name}: writing {copy}")
        try:
            rewrite_def(args.def_file, copy, edits)
        except LayoutError as error:
            say(f"self-test: {name}: FAIL, cannot write the case: {error}")
            good = False
            continue
        saved = args.reference
        args.reference = args.def_file if name == "moved" else None
        problems, used = check(copy, args, lambda message: None)
        args.reference = saved
        problems = [problem for problem in problems if problem not in base_problems]
        used = [cell for cell in used if cell not in base_used]
        found = all(any(text in problem for problem in problems) for text in expected)
        if len(problems) == len(expected) and found and used == in_use:
            say(f"self-test: {name}: PASS, {'rejected' if expected else 'accepted'}, in use {used or 'none'}"
                + (f": {problems[0]}" if problems else ""))
        else:
            say(f"self-test: {name}: FAIL, problems {problems[:3]}, in use {used}")
            good = False

    # The release's far group must fail the reach here too
    problems, _ = check("tests/cases/spares_far.def", args, lambda message: None)
    if any("from every group" in problem for problem in problems):
        say(f"self-test: far_group: PASS, rejected: {problems[0]}")
    else:
        say(f"self-test: far_group: FAIL, problems {problems[:3]}")
        good = False
    say(f"self-test {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells that an ECO used and the reach of those left.")
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="layout whose spare cells must stand at the same places")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance in um")
    parser.add_argument("--step", type=float, default=5.0, help="grid of core points in um")
    parser.add_argument("--span", type=float, default=40.0, help="largest distance of a cell from its group centre")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/revb_checks/spares_self_test")
    args = parser.parse_args()

    def say(message):
        print(f"check_spares_revb: {message}", flush=True)

    try:
        if args.self_test:
            return self_test(args, say)
        problems, _ = check(args.def_file, args, say)
    except LayoutError as error:
        fail(f"check_spares_revb: FAIL, cannot read: {error}")
    for problem in problems[:20]:
        say(problem)
    if len(problems) > 20:
        say(f"and {len(problems) - 20} more")
    say("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
