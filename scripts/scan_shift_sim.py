#!/usr/bin/env python3
# Scan shift simulation of the final netlist

import argparse
import os
import re
import subprocess
import sys
import time

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_shift_tb.sv")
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

# Cells with no function, dropped from the copy that is simulated
PHYSICAL_CELL = re.compile(r"sg13g2_(decap_\d+|fill_\d+|Filler\d+)$|bondpad_70x70$")

# Where in a chain the faulty copy swaps two scan inputs, as a share of its length
FAULT_POSITIONS = (0.4, 0.6)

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
    return copy, cells


def check_members(chains, cells):
    """Every member of the order file must be a scan flop or a lockup latch of the netlist."""
    for index, chain in enumerate(chains):
        for kind, name in chain["members"]:
            master = cells.get(name, (None,))[0]
            wanted = "sg13g2_sdf" if kind == "flop" else "sg13g2_dllrq"
            if master is None or not master.startswith(wanted):
                raise ScanSimError(f"chain {index}: {kind} {name} is {master or 'missing'} in the netlist")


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
    command += [netlist, BENCH]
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
        return None, {}, False
    elapsed = time.monotonic() - start
    verdicts = {}
    passed = False
    for line in open(log_path):
        found = re.search(r"scan_shift: chain (\d+): .*\b(PASS|FAIL)\b", line)
        if found:
            verdicts[int(found.group(1))] = found.group(2)
            log(f"{name}: {line.strip().split('scan_shift: ', 1)[1]}")
        passed |= line.startswith("SCAN SHIFT PASS")
    if len(verdicts) != len(chains):
        log(f"{name}: the bench judged {len(verdicts)} of {len(chains)} chains (exit {status})")
    log(f"{name}: exit {status} after {elapsed:.0f} s")
    return status, verdicts, passed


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
    for path in models + [arguments.netlist, arguments.chains, BENCH]:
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
        netlist, cells = prepare(arguments.netlist, arguments.work, models)
        check_members(chains, cells)
        log("every chain member is a scan flop or lockup latch of the netlist")
    except (OSError, ScanSimError) as error:
        log(f"FAIL, {error}")
        return 1

    # Shift through the final netlist
    status, verdicts, passed = simulate("final", netlist, chains, models, arguments.work, arguments.threads)
    good = status == 0 and passed and all(verdicts.get(index) == "PASS" for index in range(len(chains)))
    failures = []
    if not good:
        broken = [str(index) for index in range(len(chains)) if verdicts.get(index) != "PASS"]
        failures.append(f"chain {', '.join(broken) or 'none'} of the final netlist did not shift (exit {status})")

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
        fault_status, fault_verdicts, fault_passed = simulate("faulty", faulty, chains, models,
                                                              arguments.work, arguments.threads)
        expected = {index: "FAIL" if index in targets else verdicts.get(index) for index in range(len(chains))}
        if fault_status != 0 and not fault_passed and fault_verdicts == expected:
            crossed = sorted(set(targets))
            log(f"faulty: failed as it must, on chain{'s' if len(crossed) > 1 else ''} "
                f"{' and '.join(map(str, crossed))}, with the others as on the final netlist")
        else:
            failures.append("the faulty copy was not reported as expected "
                            f"(exit {fault_status}, verdicts {fault_verdicts}, expected {expected})")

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
    log(f"PASS after {elapsed:.0f} s, every chain returns its scan_in sequence after its flop count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
