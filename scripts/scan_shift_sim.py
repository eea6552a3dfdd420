#!/usr/bin/env python3
# Scan shift simulation of the final netlist

import argparse
import os
import re
import subprocess
import sys
import time

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_shift_tb.sv")
PROBE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_gate_probe.sv")
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CHAIN_COUNT = 4
GATE_CELL = "sg13g2_slgcp_1"

# Cells with no function, dropped from the copy that is simulated
PHYSICAL_CELL = re.compile(r"sg13g2_(decap_\d+|fill_\d+|Filler\d+)$|bondpad_70x70$")

# Where in a chain the faulty copy swaps two scan inputs, as a share of its length
FAULT_POSITIONS = (0.4, 0.6)

# Cells that pass a clock on from pin A, and the pins at which a clock ends in a flop or latch
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_SINK_PINS = ("CLK", "GATE_N")

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+\s|\w+)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class ScanSimError(Exception):
    pass


def lockup_text(count):
    return f"{count} lockup latch{'' if count == 1 else 'es'}"


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\")


def read_chains(path):
    """Chains of the flow's order file: header counts and members in shift order."""
    chains = []
    with open(path) as order:
        for number, line in enumerate(order, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) latches (\d+)", text)
            member = re.fullmatch(r"(flop|latch) (\S+)", text)
            if header:
                index, scan_in, scan_out, flops, latches = map(int, header.groups())
                if index != len(chains) or scan_in != index or scan_out != index:
                    raise ScanSimError(f"{path}:{number}: chain {index} out of order or on other pads")
                chains.append({"flops": flops, "latches": latches, "members": []})
            elif member and chains:
                chains[-1]["members"].append(member.groups())
            else:
                raise ScanSimError(f"{path}:{number}: cannot read '{text}'")
    if len(chains) != CHAIN_COUNT:
        raise ScanSimError(f"{path} lists {len(chains)} chains, not {CHAIN_COUNT}")
    for index, chain in enumerate(chains):
        flops = sum(kind == "flop" for kind, _ in chain["members"])
        latches = len(chain["members"]) - flops
        if (flops, latches) != (chain["flops"], chain["latches"]):
            raise ScanSimError(f"chain {index} lists {flops} flops and {latches} latches against its header's "
                               f"{chain['flops']} and {chain['latches']}")
    return chains


def cell_inputs(models):
    """Input pins of every kit cell, from the port declarations of its model."""
    inputs = {}
    for model in models:
        text = open(model, errors="replace").read()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", module.group(3), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            inputs[module.group(1)] = names
    return inputs


def prepare(netlist, work, models):
    """Copy the netlist without physical cells and index its cells."""
    text = open(netlist).read()
    kept = []
    cells = {}
    removed = 0
    position = 0
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master == "module":
            continue
        if PHYSICAL_CELL.match(master):
            kept.append(text[position:match.start()])
            position = match.end() + (1 if text[match.end():match.end() + 1] == "\n" else 0)
            removed += 1
            continue
        cells[name] = (master, dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))))
    kept.append(text[position:])
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as out:
        out.write("".join(kept))
    spares = sum(name.startswith("spare_") for name in cells)
    log(f"{len(cells)} cells kept, {spares} of them spare cells, {removed} physical cells dropped, copy in {copy}")

    # List cells with an open input, which a simulation shows as X
    inputs = cell_inputs(models)
    open_inputs = []
    for name, (master, pins) in cells.items():
        for pin in sorted(inputs.get(master, ())):
            if not pins.get(pin):
                open_inputs.append(f"{name} ({master}) {pin}")
    log(f"{len(open_inputs)} cell inputs left open")
    for item in open_inputs[:10]:
        log(f"  open input: {item}")
    return copy, cells, inputs


def check_members(chains, cells):
    """Every member of the order file must be a scan flop or a lockup latch of the netlist."""
    for index, chain in enumerate(chains):
        for kind, name in chain["members"]:
            master = cells.get(name, (None,))[0]
            wanted = "sg13g2_sdf" if kind == "flop" else "sg13g2_dllrq"
            if master is None or not master.startswith(wanted):
                raise ScanSimError(f"chain {index}: {kind} {name} is {master or 'missing'} in the netlist")


def gate_sinks(cells):
    """Flops, latches and later gates clocked through each clock gate, through buffers."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(plain(net), []).append((name, master, pin))
    sinks = {}
    for gate, (master, pins) in cells.items():
        if master != GATE_CELL:
            continue
        found = set()
        behind = set()
        stack = [plain(pins.get("GCLK", ""))]
        seen = set()
        while stack:
            net = stack.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for name, load_master, pin in loads.get(net, ()):
                load_pins = cells[name][1]
                if load_master == GATE_CELL and pin == "CLK":
                    behind.add(name)
                    stack.append(plain(load_pins.get("GCLK", "")))
                elif CLOCK_PASS.match(load_master) and pin == "A":
                    stack.append(plain(load_pins.get("X", load_pins.get("Y", ""))))
                elif pin in CLOCK_SINK_PINS:
                    found.add(name)
        sinks[gate] = (found, behind)
    return sinks


def enable_sources(cells, inputs):
    """The cell that drives each clock gate's GATE pin, through buffers."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in inputs and pin not in inputs[master]:
                drivers[plain(net)] = name
    sources = {}
    for gate, (master, pins) in cells.items():
        if master != GATE_CELL:
            continue
        net = plain(pins.get("GATE", ""))
        driver = drivers.get(net)
        while driver and CLOCK_PASS.match(cells[driver][0]) and "A" in cells[driver][1]:
            driver = drivers.get(plain(cells[driver][1]["A"]))
        sources[gate] = driver
    return sources


def tie_test_enable(netlist, gate, work, name):
    """Copy of the netlist with the SCE pin of one clock gate tied low."""
    text = open(netlist).read()
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) != gate:
            continue
        test_enable = re.search(r"\.SCE\(([^()]*)\)", match.group(0))
        if test_enable is None:
            raise ScanSimError(f"{gate} has no SCE connection")
        start = match.start() + test_enable.start(1)
        end = match.start() + test_enable.end(1)
        copy = os.path.join(work, f"netlist_{name}.v")
        with open(copy, "w") as out:
            out.write(text[:start] + "1'b0" + text[end:])
        log(f"faulty copy: SCE of {gate} ({test_enable.group(1).strip()}) tied low, in {copy}")
        return copy
    raise ScanSimError(f"cannot find {gate} in {netlist}")


def swap_scan_inputs(netlist, first, second, work):
    """Copy of the netlist with the SCD connections of two flops exchanged."""
    text = open(netlist).read()
    found = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in (first, second):
            scan_input = re.search(r"\.SCD\(([^()]*)\)", match.group(0))
            if scan_input is None:
                raise ScanSimError(f"{name} has no SCD connection")
            found[name] = (match.start() + scan_input.start(1), match.start() + scan_input.end(1), scan_input.group(1))
    if len(found) != 2:
        raise ScanSimError(f"cannot find both {first} and {second} in {netlist}")
    edits = sorted([(found[first][0], found[first][1], found[second][2]),
                    (found[second][0], found[second][1], found[first][2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    copy = os.path.join(work, "netlist_swapped.v")
    with open(copy, "w") as out:
        out.write(text)
    log(f"faulty copy: SCD of {first} ({found[first][2].strip()}) and of {second} ({found[second][2].strip()}) "
        f"exchanged, in {copy}")
    return copy


def simulate(name, netlist, chains, models, work, threads):
    """Run the bench on one netlist and return the exit status and each chain's verdict."""
    command = ["tools/simulate.sh", "--top", "scan_shift_tb", "--gates", "--threads", str(threads)]
    for model in models:
        command += ["--lib", model]
    command += [netlist, PROBE, BENCH]
    # A lockup latch passes its data in the low phase of the launching clock, so it adds no shift cycle
    command += [f"+length{index}={chain['flops']}" for index, chain in enumerate(chains)]
    log_path = os.path.join(work, f"{name}.log")
    log(f"{name}: simulating, log in {log_path}")
    start = time.monotonic()
    try:
        with open(log_path, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        log(f"{name}: simulator not started: {error}")
        return None, {}, False, {}
    elapsed = time.monotonic() - start
    verdicts = {}
    gates = {}
    passed = False
    for line in open(log_path):
        found = re.search(r"scan_shift: chain (\d+): .*\b(PASS|FAIL)\b", line)
        if found:
            verdicts[int(found.group(1))] = found.group(2)
            log(f"{name}: {line.strip().split('scan_shift: ', 1)[1]}")
        gate = re.search(r"scan_shift: gate (\S+): test enable 1 in (\d+) of (\d+) shift cycles, "
                         r"(\d+) gated clock pulses, (PASS|FAIL)", line)
        if gate:
            path = re.sub(r"\.u_scan_probe$", "", re.sub(r"^scan_shift_tb\.dut\.", "", gate.group(1).replace("\\", "")))
            gates[path] = {"enabled": int(gate.group(2)), "cycles": int(gate.group(3)),
                           "pulses": int(gate.group(4)), "verdict": gate.group(5)}
        if re.search(r"scan_shift: \d+ clock gates, \d+ stopped a shift edge", line):
            log(f"{name}: {line.strip().split('scan_shift: ', 1)[1]}")
        passed |= line.startswith("SCAN SHIFT PASS")
    if len(verdicts) != len(chains):
        log(f"{name}: the bench judged {len(verdicts)} of {len(chains)} chains (exit {status})")
    for path in sorted(gate for gate in gates if gates[gate]["verdict"] != "PASS"):
        entry = gates[path]
        log(f"{name}: gate {path}: test enable 1 in {entry['enabled']} of {entry['cycles']} shift cycles, "
            f"{entry['pulses']} gated clock pulses")
    log(f"{name}: exit {status} after {elapsed:.0f} s")
    return status, verdicts, passed, gates


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the final netlist")
    parser.add_argument("--netlist", required=True, help="final gate-level Verilog")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
    parser.add_argument("--work", default="build/scan/sim")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()
    os.makedirs(arguments.work, exist_ok=True)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for path in models + [arguments.netlist, arguments.chains, BENCH, PROBE]:
        if not os.path.isfile(path):
            log(f"FAIL, missing {path}")
            return 1

    # Read the order and the netlist
    try:
        log(f"chains from {arguments.chains}")
        chains = read_chains(arguments.chains)
        for index, chain in enumerate(chains):
            log(f"chain {index}: {chain['flops']} flops, {lockup_text(chain['latches'])}, "
                f"{chain['flops']} shift cycles")
        log(f"netlist {arguments.netlist}")
        netlist, cells, inputs = prepare(arguments.netlist, arguments.work, models)
        check_members(chains, cells)
        log("every chain member is a scan flop or lockup latch of the netlist")
    except (OSError, ScanSimError) as error:
        log(f"FAIL, {error}")
        return 1

    # Find the chain members behind each clock gate
    chain_of = {name: index for index, chain in enumerate(chains) for kind, name in chain["members"]}
    sinks = gate_sinks(cells)
    behind = {gate: sorted(name for name in found if name in chain_of) for gate, (found, _) in sinks.items()}
    log(f"{len(sinks)} {GATE_CELL} cells, {sum(len(names) for names in behind.values())} chain members behind them")

    # Shift through the final netlist
    status, verdicts, passed, gates = simulate("final", netlist, chains, models, arguments.work, arguments.threads)
    good = status == 0 and passed and all(verdicts.get(index) == "PASS" for index in range(len(chains)))
    failures = []
    if not good:
        broken = [str(index) for index in range(len(chains)) if verdicts.get(index) != "PASS"]
        failures.append(f"chain {', '.join(broken) or 'none'} of the final netlist did not shift (exit {status})")

    # List every gate, and hold the probed ones to the netlist's
    for gate in sorted(sinks):
        entry = gates.get(gate)
        state = (f"test enable 1 in {entry['enabled']} of {entry['cycles']} shift cycles, {entry['pulses']} pulses, "
                 f"{entry['verdict']}") if entry else "not probed"
        on_chains = sorted({chain_of[name] for name in behind[gate]})
        log(f"gate {gate}: {len(behind[gate])} chain members behind it on chains "
            f"{', '.join(map(str, on_chains)) or 'none'}, {state}")
    if not sinks:
        failures.append(f"no {GATE_CELL} in the netlist")
    if set(gates) != set(sinks):
        failures.append(f"the bench probed {len(gates)} gates, the netlist has {len(sinks)} "
                        f"({len(set(sinks) - set(gates))} not probed, {len(set(gates) - set(sinks))} unknown to it)")
    stopped = sorted(gate for gate, entry in gates.items() if entry["verdict"] != "PASS")
    if stopped:
        failures.append(f"{len(stopped)} gates stopped a shift edge: {', '.join(stopped[:5])}")

    # Swap two scan inputs on chains that shift, and expect exactly those chains to fail
    shifting = [index for index in range(len(chains)) if verdicts.get(index) == "PASS"]
    if not shifting:
        failures.append("no chain shifts, so the faulty copy cannot be judged")
    else:
        targets = shifting[:2] if len(shifting) >= 2 else shifting * 2
        picked = []
        for target, share in zip(targets, FAULT_POSITIONS):
            flops = [name for kind, name in chains[target]["members"] if kind == "flop"]
            picked.append(flops[int(len(flops) * share)])
        try:
            faulty = swap_scan_inputs(netlist, picked[0], picked[1], arguments.work)
        except (OSError, ScanSimError) as error:
            log(f"FAIL, {error}")
            return 1
        fault_status, fault_verdicts, fault_passed, _ = simulate("faulty", faulty, chains, models,
                                                                 arguments.work, arguments.threads)
        expected = {index: "FAIL" if index in targets else verdicts.get(index) for index in range(len(chains))}
        if fault_status != 0 and not fault_passed and fault_verdicts == expected:
            crossed = sorted(set(targets))
            log(f"faulty: failed as it must, on chain{'s' if len(crossed) > 1 else ''} "
                f"{' and '.join(map(str, crossed))}, with the others as on the final netlist")
        else:
            failures.append("the faulty copy was not reported as expected "
                            f"(exit {fault_status}, verdicts {fault_verdicts}, expected {expected})")

    # Tie low the test enable of one gate at a time, and expect the chains through its flops to fail.
    # The first gate has the most chain members behind it. The second is the largest whose enable is a
    # chain flop's output, so that the shifted pattern rather than an unknown decides the enable.
    sources = enable_sources(cells, inputs)
    candidates = [gate for gate in sinks if behind[gate] and all(verdicts.get(chain_of[name]) == "PASS"
                                                                   for name in behind[gate])]
    victims = []
    if candidates:
        victims.append(("gate_low", max(candidates, key=lambda gate: (len(behind[gate]), gate))))
        from_flop = [gate for gate in candidates if sources.get(gate) in chain_of and gate != victims[0][1]]
        if from_flop:
            victims.append(("gate_low_flop", max(from_flop, key=lambda gate: (len(behind[gate]), gate))))
    if len(victims) < 2:
        failures.append(f"{len(victims)} of 2 gates found for the copies with a test enable tied low")
    for name, victim in victims:
        held = sorted({chain_of[member] for member in behind[victim]})
        downstream = sinks[victim][1]
        log(f"{name}: {victim} clocks {len(behind[victim])} chain members on chains "
            f"{', '.join(map(str, held))} and {len(downstream)} later gates; its enable comes from "
            f"{sources.get(victim) or 'no cell'}")
        try:
            faulty = tie_test_enable(netlist, victim, arguments.work, name)
        except (OSError, ScanSimError) as error:
            log(f"FAIL, {error}")
            return 1
        gate_status, gate_verdicts, gate_passed, gate_probes = simulate(name, faulty, chains, models,
                                                                       arguments.work, arguments.threads)
        expected = {index: "FAIL" if index in held else verdicts.get(index) for index in range(len(chains))}
        stopped = {gate for gate, entry in gate_probes.items() if entry["verdict"] != "PASS"}
        victim_entry = gate_probes.get(victim, {})
        if (gate_status != 0 and not gate_passed and gate_verdicts == expected
                and victim_entry.get("enabled") == 0 and stopped <= {victim} | downstream):
            log(f"{name}: failed as it must, on chain{'s' if len(held) > 1 else ''} "
                f"{' and '.join(map(str, held))} with the others as on the final netlist; the probe found the "
                f"test enable low in all {victim_entry['cycles']} shift cycles and {victim_entry['pulses']} "
                f"pulses passed")
        else:
            failures.append(f"the copy {name} was not reported as expected "
                            f"(exit {gate_status}, verdicts {gate_verdicts}, expected {expected}, "
                            f"gates stopped {sorted(stopped)})")

    # Summarize
    for index, chain in enumerate(chains):
        log(f"chain {index}: {chain['flops']} flops + {lockup_text(chain['latches'])}, "
            f"{verdicts.get(index, 'not judged')}")
    for failure in failures:
        log(f"miss: {failure}")
    elapsed = time.monotonic() - start
    if failures:
        log(f"FAIL after {elapsed:.0f} s")
        return 1
    log(f"PASS after {elapsed:.0f} s, every chain returns its scan_in sequence after its flop count, "
        f"through {len(sinks)} clock gates held open by their test enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
