#!/usr/bin/env python3
# Core size from the synthesized area

import argparse
import math
import re
import sys
from pathlib import Path


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def cell_usage(report):
    usage = {}
    for line in Path(report).read_text().splitlines():
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if found and found[3] != "cells":
            usage[found[3]] = (int(found[1]), float(found[2]))
    if not usage:
        sys.exit(f"core_size: no cell lines in {report}")
    return usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage", help="flat cell usage report of synthesis")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outline of each macro")
    parser.add_argument("--pads", default="sg13g2_IOPad", help="name prefix of pad cells, left out of the core")
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--side", type=float, help="frozen core side in um: report the utilization it gives")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cells = macros = 0.0
    for name, (count, area) in cell_usage(args.usage).items():
        if name.startswith(args.pads):
            continue
        if name in sizes:
            macros += count * sizes[name]
            print(f"core_size: {count} x {name}, {count * sizes[name]:.0f} um2", file=sys.stderr)
        else:
            cells += area

    side = math.sqrt((cells + macros) / args.utilization)
    print(f"core_size: cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"{args.utilization:.0%} gives a core of {side:.1f} um a side", file=sys.stderr)
    if args.side is None:
        print(f"{side:.3f}")
        return

    # Report the frozen side, which no longer follows the netlist
    share = (cells + macros) / args.side ** 2
    print(f"core_size: the frozen core of {args.side:.1f} um a side is {share:.1%} filled by the synthesized "
          f"cells and macros")


if __name__ == "__main__":
    main()
