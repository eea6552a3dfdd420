#!/usr/bin/env python3
"""Power by unit"""

import argparse
import re
import sys

UNITS = [
    ("u_mbist_ctrl", "controller and eight BIST engines", re.compile(r"^u_core\.u_mbist_ctrl\.")),
    ("clkbuf_leaf_*", "clock leaf buffers", re.compile(r"^clkbuf_leaf_")),
    ("clkbuf_*", "clock buffers above the leaves", re.compile(r"^clkbuf_")),
    ("g_lane[*]", "eight lanes", re.compile(r"^u_core\.g_lane\[")),
    ("u_sequencer", "filter sequencer", re.compile(r"^u_core\.u_sequencer\.")),
    ("u_host_bridge", "host bridge", re.compile(r"^u_core\.u_host_bridge\.")),
    ("u_cov_path", "covariance path", re.compile(r"^u_core\.u_cov_path\.")),
    ("u_rate_xfer", "rate transfer", re.compile(r"^u_core\.u_rate_xfer\.")),
]
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")


# Read one per-instance power table
def read_table(path):
    totals = {name: [0, 0, 0.0] for name, _, _ in UNITS}
    totals["rest"] = [0, 0, 0.0]
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_by_unit: {path}: unexpected header {header}")
        column = header.index("total_w")
        count = 0
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_by_unit: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                power = float(fields[column])
            except ValueError:
                sys.exit(f"power_by_unit: {path}:{number}: unreadable power {fields[column]!r}")
            instance, cell = fields[0], fields[1]
            unit = next((name for name, _, pattern in UNITS if pattern.match(instance)), "rest")
            totals[unit][0] += bool(FLOP.match(cell))
            totals[unit][1] += bool(GATE.match(cell))
            totals[unit][2] += power
            count += 1
    if count == 0:
        sys.exit(f"power_by_unit: {path}: no instances")
    return totals


# Print the table, with a second run beside the first when given
def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off's per-instance power table by unit")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--before", help="the same table of an earlier run, shown first")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    after = read_table(args.table)
    runs = [after] if not args.before else [read_table(args.before), after]
    labels = [args.labels[1]] if not args.before else args.labels

    heading = ["Unit"]
    for label in labels:
        heading += [f"Flops ({label})", f"Gates ({label})", f"mW ({label})"]
    print("| " + " | ".join(heading) + " |")
    print("|" + "---|" * len(heading))
    for name, text, _ in UNITS + [("rest", "pads, macros, other units", None)]:
        row = [f"`{name}` ({text})"]
        for totals in runs:
            flops, gates, power = totals[name]
            row += [f"{flops:,}", f"{gates:,}", f"{power * 1e3:.2f}"]
        print("| " + " | ".join(row) + " |")
    row = ["total"]
    for totals in runs:
        row += [f"{sum(t[0] for t in totals.values()):,}", f"{sum(t[1] for t in totals.values()):,}",
                f"{sum(t[2] for t in totals.values()) * 1e3:.2f}"]
    print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
