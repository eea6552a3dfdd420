#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True,
                        help="instance name without the escape, a trailing $ suffix of the flop is allowed")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=("0", "1"), default="0")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the instance statement, from its cell name to the closing parenthesis
    name = re.escape(args.instance)
    header = re.compile(r"^\s*(\w+)\s+\\" + name + r"(\$\S*)?\s+\(", re.MULTILINE)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        print(f"tie_pin: FAIL, {len(matches)} instances named {args.instance}")
        return 1
    start = matches[0].start()
    end = text.find(");", matches[0].end())
    if end < 0:
        print(f"tie_pin: FAIL, {args.instance} has no end")
        return 1
    statement = text[start:end + 2]

    # Replace the pin's connection with the constant
    pin = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\((?:[^()]|\([^()]*\))*\)")
    tied, count = pin.subn(f".{args.pin}(1'b{args.value})", statement)
    if count != 1:
        print(f"tie_pin: FAIL, {args.instance} has {count} pins {args.pin}")
        return 1

    with open(args.out, "w") as copy:
        copy.write(text[:start] + tied + text[end + 2:])
    cell = matches[0].group(1)
    print(f"tie_pin: {cell} {args.instance}{matches[0].group(2) or ''} pin {args.pin} tied to {args.value} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
