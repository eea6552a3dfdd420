#!/usr/bin/env python3
# Reset X check of the chip pins and clock gate enables

import argparse
import json
import os
import re
import subprocess
import sys

BENCH = "tests/xcheck/xcheck_tb.sv"
PROBE = "tests/xcheck/xcheck_gate_probe.sv"
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
GATE_CELL = "sg13g2_slgcp_1"

# The pin whose flop loses its reset in the faulty copy; it holds its value when idle
FAULT_PIN = "mbist_done"

# Registers within two stages of a gate enable whose reset the faulty copies cut. Each holds its
# own value while idle, so it stays unknown without a reset although the clocks run through the
# reset. The BIST start request feeds the registered enable, which alone would take a known value
# at the first clock edge inside the reset.
GATE_FAULTS = [
    ("gate_bist", "u_core.u_mbist_ctrl.start_request"),
    ("gate_host", "u_core.u_host_bridge.spi_ack_toggle"),
    ("gate_lane", "u_core.g_lane[0].u_lane.enable"),
]

# The same fault in the RTL: the reset assignment of the BIST start request is dropped
RTL_FAULT_FILE = "rtl/vtl_mbist_ctrl.sv"
RTL_FAULT_REGISTER = "start_request"
RTL_FAULT_GATES = "u_core.u_mbist_ctrl."

# Clock pins that make a cell a register, and asynchronous pins that a cone does not follow
SEQUENTIAL_PINS = ("CLK", "GATE", "GATE_N")
ASYNC_PINS = ("RESET_B", "SET_B")

# Cells of the layout without a function or a model
PHYSICAL_CELLS = ["bondpad_70x70"]


def log(message):
    print(f"reset_xcheck: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\")


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"reset_xcheck: missing kit model {model}")
    return models


def simulate(name, sources, work, plusargs):
    # Run the bench in four states and judge it by its exit status and its last verdict
    command = ["tools/simulate.sh", "--top", "xcheck_tb", "--gates"]
    for model in kit_models():
        command += ["--lib", model]
    command += sources + [PROBE, BENCH] + plusargs
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    passed = status == 0 and "XCHECK PASS" in text and "XCHECK FAIL" not in text
    errors = [line.strip() for line in text.splitlines() if "failed in" in line or "xcheck: cycle" in line]
    return passed, errors, log_path, read_gates(text)


def read_gates(text):
    # Collect each probed gate's line: name, enable at release, unknown cycles after release
    gates = {}
    pattern = (r"^xcheck: gate (\S+): enable (\S+) at release, seen ([^,]+), unknown in (\d+) cycles after release "
               r"\(first (-?\d+)\) and (\d+) in reset, gated clock unknown in (\d+) cycles")
    for found in re.finditer(pattern, text, re.M):
        name = re.sub(r"^xcheck_tb\.dut\.", "", found.group(1).replace("\\", ""))
        name = re.sub(r"\.u_xcheck_probe$", "", name)
        gates[name] = {
            "release": found.group(2),
            "seen": found.group(3),
            "unknown": int(found.group(4)),
            "first": int(found.group(5)),
            "reset": int(found.group(6)),
            "clock": int(found.group(7)),
        }
    return gates


def instances(text):
    # Yield each cell instance with its connections
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, match.group(1), pins


def cell_outputs(models):
    # Output pins of every kit cell and macro, from the port declarations of its model
    outputs = {}
    for model in models:
        text = open(model, errors="replace").read()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                           module.group(3), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[module.group(1)] = names
    return outputs


def gate_cones(text, models, stages=2):
    # Map each clock gate to the flops and latches that reach its GATE pin through at most STAGES
    # registers, with the register stage at which each one was met
    outputs = cell_outputs(models)
    drivers = {}
    cells = list(instances(text))
    for match, cell, pins in cells:
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[plain(pins[pin])] = (plain(match.group(2)), cell, pins)
    cones = {}
    for match, cell, pins in cells:
        if cell != GATE_CELL:
            continue
        found = {}
        seen = set()
        stack = [(plain(pins.get("GATE", "")), 1)]
        while stack:
            net, stage = stack.pop()
            if (net, stage) in seen or net not in drivers:
                continue
            seen.add((net, stage))
            name, driver, driver_pins = drivers[net]
            sequential = any(pin in driver_pins for pin in SEQUENTIAL_PINS)
            if sequential:
                found[name] = min(stage, found.get(name, stage))
                if stage == stages:
                    continue
            for pin, source in driver_pins.items():
                if pin in outputs.get(driver, ()) or (sequential and pin in SEQUENTIAL_PINS + ASYNC_PINS):
                    continue
                stack.append((plain(source), stage + 1 if sequential else stage))
        cones[plain(match.group(2))] = found
    return cones


def gate_copies(text):
    # Map each copy that the tree stage made of a clock gate, named after it with _copyN, to the
    # gate, where the copy's inputs but its clock come from the gate's own nets, through buffers
    # and delay cells that repairs put in. A copy whose enable or test enable comes from another
    # net is no copy and stays unmapped.
    cells = list(instances(text))
    repeaters = {plain(pins["X"]): plain(pins["A"]) for match, cell, pins in cells
                 if re.match(r"sg13g2_(buf|dlygate)\w*$", cell) and "X" in pins and "A" in pins}

    def source(net):
        seen = set()
        while net in repeaters and net not in seen:
            seen.add(net)
            net = repeaters[net]
        return net

    gates = {plain(match.group(2)): {pin: source(plain(net)) for pin, net in pins.items()}
             for match, cell, pins in cells if cell == GATE_CELL}
    copies = {}
    for name, pins in gates.items():
        found = re.match(r"^(.*)_copy\d+$", name)
        if not found or found.group(1) not in gates:
            continue
        original = gates[found.group(1)]
        if all(pins.get(pin, "") == original.get(pin, "") for pin in set(pins) | set(original)
               if pin not in ("CLK", "GCLK")):
            copies[name] = found.group(1)
    return copies


GATE_COPY_SAMPLE = """
  sg13g2_buf_2 enable_repeater  (.A(enable), .X(enable_far));
  sg13g2_slgcp_1 \\u_core.u_gate.u_cell  (.CLK(clk_a), .GATE(enable), .SCE(test), .GCLK(gclk_a));
  sg13g2_slgcp_1 \\u_core.u_gate.u_cell_copy1  (.CLK(clk_b), .GATE(enable_far), .SCE(test), .GCLK(gclk_b));
  sg13g2_slgcp_1 \\u_core.u_gate.u_cell_copy2  (.CLK(clk_c), .GATE(other), .SCE(test), .GCLK(gclk_c));
"""


def cut_reset(text, pin):
    # Tie high the reset of the flop that drives the pad of PIN, through any buffers
    cells = list(instances(text))
    net = None
    for match, cell, pins in cells:
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == pin:
            net = pins["c2p"]
    if net is None:
        sys.exit(f"reset_xcheck: no output pad drives {pin}")
    drivers = {}
    for match, cell, pins in cells:
        for output in ("Q", "X", "Y"):
            if output in pins:
                drivers[pins[output]] = (match, cell, pins)
    while True:
        if net not in drivers:
            sys.exit(f"reset_xcheck: nothing drives {net}")
        match, cell, pins = drivers[net]
        if "RESET_B" in pins:
            break
        if not cell.startswith("sg13g2_buf"):
            sys.exit(f"reset_xcheck: {pin} comes from {cell}, not from a flop")
        net = pins["A"]
    flop = match.group(0)
    cut = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", flop)
    log(f"faulty copy: reset of {match.group(2)} ({cell}) tied high")
    return text[:match.start()] + cut + text[match.end():]


def cut_flop(text, net):
    # Tie high the reset of the one flop whose output is NET
    wanted = net.replace("\\", "").strip()
    found = []
    for match, cell, pins in instances(text):
        outputs = [pins.get(pin, "").replace("\\", "").strip() for pin in ("Q", "Q_N")]
        if "RESET_B" in pins and wanted in outputs:
            found.append((match, cell))
    if len(found) != 1:
        sys.exit(f"reset_xcheck: {len(found)} flops with a reset drive {net}, not one")
    match, cell = found[0]
    cut = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(0))
    log(f"faulty copy: reset of {match.group(2)} ({cell}) on {net} tied high")
    return text[:match.start()] + cut + text[match.end():]


def named_after(name, register):
    return name == register or name.startswith(register + "$") or name == register + "_reg"


def cut_register(text, register):
    # Tie high the reset of the one flop named after REGISTER, and return its instance name
    found = []
    for match, cell, pins in instances(text):
        if "RESET_B" in pins and named_after(plain(match.group(2)), register):
            found.append((match, cell))
    if len(found) != 1:
        raise ValueError(f"{len(found)} flops with a reset are named after {register}, not one")
    match, cell = found[0]
    cut = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(0))
    return text[:match.start()] + cut + text[match.end():], plain(match.group(2)), cell


def cut_rtl_reset(path, register, work):
    # Copy an RTL file with the reset assignment of REGISTER removed from its reset branch
    text = open(path).read()
    pattern = re.compile(r"^\s*" + re.escape(register) + r" <= [^;]*;\n", re.M)
    for branch in re.finditer(r"if \(!rst_n\) begin\n(.*?\n)\s*end else begin", text, re.S):
        body, count = pattern.subn("", branch.group(1), count=1)
        if count:
            copy = os.path.join(work, os.path.basename(path))
            open(copy, "w").write(text[:branch.start(1)] + body + text[branch.end(1):])
            return copy
    raise ValueError(f"no reset assignment of {register} in {path}")


def list_gates(name, gates):
    # Print the gates of one run as a table
    log(f"{name}: {len(gates)} clock gates probed")
    log(f"{name}:   {'gate':<62} {'at release':<10} {'seen':<16} unknown after release")
    for gate in sorted(gates):
        entry = gates[gate]
        log(f"{name}:   {gate:<62} {entry['release']:<10} {entry['seen']:<16} {entry['unknown']}")


def judge_clean(name, passed, errors, log_path, gates):
    # A clean run passes the bench and leaves no probed gate unknown after the reset release
    for line in [line for line in errors if "failed in" in line] or errors[:3]:
        log(f"{name}: {line}")
    list_gates(name, gates)
    unknown = sorted(gate for gate, entry in gates.items() if entry["unknown"] or entry["clock"])
    if passed and gates and not unknown:
        log(f"{name}: PASS, every pin 0 or 1 and at its reset value, then mbist_done 1 and mbist_fail 0; "
            f"{len(gates)} clock gate enables 0 or 1 from the reset release on")
        return True
    log(f"{name}: FAIL, bench {'passed' if passed else 'failed'}, {len(gates)} gates probed, "
        f"{len(unknown)} unknown after release, see {log_path}")
    for gate in unknown:
        log(f"{name}:   unknown: {gate}")
    return False


def judge_gate_fault(name, passed, log_path, gates, targets):
    # A gate fault must fail with a gate behind the cut register unknown
    unknown = sorted(gate for gate, entry in gates.items() if entry["unknown"])
    hit = [gate for gate in unknown if gate in targets]
    log(f"{name}: {len(unknown)} of {len(gates)} gates unknown after release: {', '.join(unknown) or 'none'}")
    if not targets:
        log(f"{name}: FAIL, no gate is known to sit behind the cut register")
        return False
    if not passed and hit:
        log(f"{name}: PASS, rejected with {len(hit)} of the {len(targets)} gates behind the cut register unknown, "
            f"first at cycle {min(gates[gate]['first'] for gate in hit)}")
        return True
    log(f"{name}: FAIL, no gate behind the cut register was found unknown, see {log_path}")
    return False


def main():
    parser = argparse.ArgumentParser(description="check that no chip pin and no clock gate enable is unknown after reset")
    parser.add_argument("--netlist", help="gate-level Verilog; without it only the RTL runs are made")
    parser.add_argument("--work", default="build/logic/xcheck")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for path in (BENCH, PROBE, arguments.design, RTL_FAULT_FILE) + ((arguments.netlist,) if arguments.netlist else ()):
        if not os.path.isfile(path):
            sys.exit(f"reset_xcheck: FAIL, missing {path}")
    verdicts = {}

    # Copy the RTL with the BIST start request out of reset
    rtl = json.load(open(arguments.design))["files"]
    try:
        rtl_copy = cut_rtl_reset(RTL_FAULT_FILE, RTL_FAULT_REGISTER, arguments.work)
        log(f"rtl_gate_bist: reset assignment of {RTL_FAULT_REGISTER} dropped in {rtl_copy}")
    except ValueError as error:
        log(f"rtl_gate_bist: FAIL, copy not written: {error}")
        rtl_copy = None
        verdicts["rtl_gate_bist"] = False

    # Run the RTL, and the RTL copy, which must fail on the BIST gates
    log("rtl: simulating")
    passed, errors, log_path, rtl_gates = simulate("rtl", rtl, arguments.work, ["+bist"])
    verdicts["rtl"] = judge_clean("rtl", passed, errors, log_path, rtl_gates)
    if rtl_copy:
        log("rtl_gate_bist: simulating")
        sources = [rtl_copy if file == RTL_FAULT_FILE else file for file in rtl]
        passed, errors, log_path, gates = simulate("rtl_gate_bist", sources, arguments.work, ["+bist"])
        targets = sorted(gate for gate in rtl_gates if gate.startswith(RTL_FAULT_GATES))
        verdicts["rtl_gate_bist"] = judge_gate_fault("rtl_gate_bist", passed, log_path, gates, targets)

    if arguments.netlist:
        check_netlist(arguments, rtl_gates, verdicts)

    failed = [name for name, verdict in verdicts.items() if not verdict]
    for name, verdict in verdicts.items():
        log(f"  {name:<18} {'PASS' if verdict else 'FAIL'}")
    log("PASS" if not failed else f"FAIL, {len(failed)} of {len(verdicts)} checks: {', '.join(failed)}")
    return 0 if not failed else 1


def check_netlist(arguments, rtl_gates, verdicts):
    # Copy the netlist without bond pads, which have no model
    log(f"netlist {arguments.netlist}")
    text = open(arguments.netlist).read()
    for cell in PHYSICAL_CELLS:
        text, count = re.subn(r"^\s*" + cell + r"\s[^;]*;\n", "", text, flags=re.M)
        log(f"{count} {cell} cells dropped")
    spares = len(re.findall(r"^\s*sg13g2_\w+\s+spare_", text, re.M))
    log(f"{spares} spare cells kept")
    netlist = os.path.join(arguments.work, "netlist.v")
    open(netlist, "w").write(text)

    # List the clock gates of the netlist and the registers within two stages of each enable
    cones = gate_cones(text, kit_models())
    log(f"{len(cones)} {GATE_CELL} cells in the netlist")
    verdicts["gates_found"] = bool(cones)
    if not cones:
        log(f"gates_found: FAIL, no {GATE_CELL} in {arguments.netlist}")

    # Stitched chains drive scan_out, which is then only checked for 0 or 1
    scan = re.search(r"^\s*sg13g2_sdf\w*\s", text, re.M) is not None
    plusargs = ["+bist", "+scan"] if scan else ["+bist"]
    faulty = os.path.join(arguments.work, "netlist_fault.v")
    open(faulty, "w").write(cut_reset(text, FAULT_PIN))

    # Run the netlist, which must pass, and the copy with the flop behind mbist_done out of reset
    log("netlist: simulating")
    passed, errors, log_path, gates = simulate("netlist", [netlist], arguments.work, plusargs)
    verdicts["netlist"] = judge_clean("netlist", passed, errors, log_path, gates)
    log("netlist_fault: simulating")
    fault_passed, fault_errors, fault_log, _ = simulate("netlist_fault", [faulty], arguments.work, plusargs)
    for line in [line for line in fault_errors if "failed in" in line] or fault_errors[:3]:
        log(f"netlist_fault: {line}")
    verdicts["netlist_fault"] = not fault_passed and any(FAULT_PIN in line for line in fault_errors)
    if verdicts["netlist_fault"]:
        log(f"netlist_fault: PASS, the unknown {FAULT_PIN} was found")
    else:
        log(f"netlist_fault: FAIL, the unknown {FAULT_PIN} was not found, see {fault_log}")

    # The RTL run probes each RTL gate once, so the tree stage's copies of a gate count as that
    # gate there; the mapping must refuse a copy on another enable net
    copies = gate_copies(text)
    sample = gate_copies(GATE_COPY_SAMPLE)
    verdicts["gate_copies"] = sample == {"u_core.u_gate.u_cell_copy1": "u_core.u_gate.u_cell"}
    log(f"gate_copies: {'PASS' if verdicts['gate_copies'] else 'FAIL'}, {len(copies)} copies of "
        f"{len(set(copies.values()))} gates in the netlist ({', '.join(sorted(copies)[:3])}); "
        f"in the sample, mapped {sorted(sample)} where only the copy on the gate's enable net may be")

    # Hold the probed gates of both runs to the netlist's list
    for name, probed in (("netlist", gates), ("rtl", rtl_gates)):
        expected = set(cones) if name == "netlist" else {copies.get(gate, gate) for gate in cones}
        missing = sorted(expected - set(probed))
        extra = sorted(set(probed) - expected)
        verdicts[f"{name}_gate_list"] = bool(cones) and not missing and not extra
        if missing or extra:
            log(f"{name}_gate_list: FAIL, the {len(probed)} gates probed in the {name} run differ from the netlist's "
                f"{len(expected)}: {len(missing)} missing ({', '.join(missing[:5])}), "
                f"{len(extra)} more ({', '.join(extra[:5])})")
        else:
            log(f"{name}_gate_list: PASS, the {len(probed)} gates probed in the {name} run are the netlist's "
                f"{len(expected)}" + (f", its {len(copies)} copies counted as their gates" if name == "rtl" else ""))

    # Cut the reset of one register in a gate enable's cone for each gate fault
    for name, register in GATE_FAULTS:
        name = f"netlist_{name}"
        try:
            copy_text, flop, cell = cut_register(text, register)
        except ValueError as error:
            log(f"{name}: FAIL, copy not written: {error}")
            verdicts[name] = False
            continue
        targets = sorted(gate for gate, cone in cones.items() if flop in cone)
        path = os.path.join(arguments.work, f"{name}.v")
        open(path, "w").write(copy_text)
        stages = sorted({cones[gate][flop] for gate in targets})
        log(f"{name}: reset of {flop} ({cell}) tied high; it reaches the enable of {len(targets)} gates "
            f"through {' or '.join(map(str, stages)) or 'no'} register stages: {', '.join(targets) or 'none'}")
        log(f"{name}: simulating")
        passed, errors, log_path, gates = simulate(name, [path], arguments.work, plusargs)
        verdicts[name] = judge_gate_fault(name, passed, log_path, gates, targets)


if __name__ == "__main__":
    sys.exit(main())
