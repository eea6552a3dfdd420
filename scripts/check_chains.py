#!/usr/bin/env python3
# Scan chain balance

import argparse
import re
import sys
from collections import defaultdict

from layout_def import Layout, LayoutError, fail

FOLLOW = {"buf": ("A", "X", 0), "dlygate": ("A", "X", 0), "inv": ("A", "Y", 1)}


def plain(name):
    return name.replace("\\", "")


def follow_kind(master):
    found = re.match(r"sg13g2_(buf|dlygate|inv)", master)
    return FOLLOW[found[1]] if found else None


def successors(layout, table, net, scan_pads):
    """Scan pins reached from a net through buffers and inverters, with their inversion."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            component = layout.components.get(inst)
            if component is None:
                continue
            master = component.master
            kind = follow_kind(master)
            if kind and pin == kind[0]:
                out = table.get((inst, kind[1]))
                if out:
                    pending.append((out, parity ^ kind[2]))
            elif master.startswith("sg13g2_sdf") and pin == "SCD":
                reached.append(("flop", inst, parity))
            elif master == "sg13g2_dllrq_1" and pin == "D":
                reached.append(("latch", inst, parity))
            elif inst in scan_pads and pin == "c2p":
                reached.append(("pad", inst, parity))
    return reached


def pad_of_port(layout, port):
    net = None
    for pin, pin_net in layout.pins.items():
        if plain(pin) == port:
            net = pin_net
    if net is None:
        raise LayoutError(f"no port {port}")
    for inst, pin in layout.nets.get(net, []):
        if pin == "pad" and inst in layout.components and layout.components[inst].master.startswith("sg13g2_IOPad"):
            return inst
    raise LayoutError(f"no pad on port {port}")


def trace(layout, table, index, scan_pads):
    start_pad = pad_of_port(layout, f"scan_in[{index}]")
    end_pad = pad_of_port(layout, f"scan_out[{index}]")
    net = table.get((start_pad, "p2c"))
    if net is None:
        raise LayoutError(f"scan_in[{index}] pad drives nothing")
    flops = []
    latches = 0
    parity = 0
    visited = set()
    while True:
        reached = successors(layout, table, net, scan_pads)
        if len(reached) != 1:
            names = ", ".join(plain(inst) for _, inst, _ in reached) or "nothing"
            last = plain(flops[-1]) if flops else f"scan_in[{index}]"
            raise LayoutError(f"chain {index} forks or stops after {last}: reaches {names}")
        kind, inst, step = reached[0]
        parity ^= step
        if inst in visited:
            raise LayoutError(f"chain {index} loops at {plain(inst)}")
        visited.add(inst)
        if kind == "pad":
            if inst != end_pad:
                raise LayoutError(f"chain {index} ends on pad {plain(inst)}, not scan_out[{index}]")
            return flops, latches, parity
        if kind == "latch":
            latches += 1
            net = table.get((inst, "Q"))
        else:
            flops.append(inst)
            net = table.get((inst, "Q"))
        if net is None:
            raise LayoutError(f"chain {index} stops at {plain(inst)}, whose output is open")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a DEF and check their balance.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--max-difference", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    try:
        print(f"check_chains: reading {args.def_file}")
        layout = Layout(args.def_file)
        table = layout.pin_nets()
        lengths = []
        on_chain = set()
        scan_pads = {pad_of_port(layout, f"scan_out[{index}]") for index in range(args.chains)}
        problems = []
        for index in range(args.chains):
            flops, latches, parity = trace(layout, table, index, scan_pads)
            lengths.append(len(flops))
            on_chain.update(flops)
            print(f"check_chains: chain {index}: {len(flops)} flops, {latches} lockup latches, "
                  f"last {plain(flops[-1]) if flops else 'none'}")
            if parity:
                problems.append(f"chain {index} inverts between its pads")
            if flops and re.search(r"\.u_sync[^.]*\.stage1", plain(flops[-1])):
                problems.append(f"chain {index} ends on a synchronizer's first stage")
            spares = [plain(flop) for flop in flops if plain(flop).startswith(args.spare_prefix)]
            if spares:
                problems.append(f"chain {index} holds spare flops such as {spares[0]}")
    except LayoutError as error:
        fail(f"check_chains: FAIL, cannot trace: {error}")

    plain_flops = [c.name for c in layout.components.values() if re.match(r"sg13g2_df", c.master)]
    off_chain = [c.name for c in layout.components.values()
                 if c.master.startswith("sg13g2_sdf") and c.name not in on_chain
                 and not plain(c.name).startswith(args.spare_prefix)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain(plain_flops[0])}")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops off the chains, such as {plain(off_chain[0])}")

    difference = max(lengths) - min(lengths)
    print(f"check_chains: chain lengths {lengths}, difference {difference} flops (limit {args.max_difference})")
    if difference > args.max_difference:
        problems.append(f"chains differ by {difference} flops")
    for problem in problems:
        print(f"check_chains: {problem}")
    print(f"check_chains: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
