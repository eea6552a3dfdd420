#!/usr/bin/env python3
"""Signal routing layers"""

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LAYER_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")


def scan(path):
    """Return the nets of the NETS section with wiring on a layer above Metal5."""
    offenders = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            for word in LAYER_WORDS:
                for match in re.finditer(r"\+ " + word + r" (\S+)|\b" + word + r" (\S+)", line):
                    layer = match.group(1) or match.group(2)
                    if layer not in ALLOWED and layer.startswith(("Metal", "TopMetal")):
                        offenders.setdefault(net, set()).add(layer)
    if not in_nets:
        raise SystemExit(f"signal layers: no NETS section in {path}")
    return offenders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    print(f"signal layers: reading {args.def_file}")
    offenders = scan(args.def_file)
    for net, layers in sorted(offenders.items())[:20]:
        print(f"signal layers: {net} routed on {', '.join(sorted(layers))}")
    if offenders:
        print(f"signal layers: FAIL, {len(offenders)} signal nets routed above Metal5")
        return 1
    print("signal layers: PASS, every signal wire lies on Metal1 to Metal5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
