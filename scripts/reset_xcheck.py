#!/usr/bin/env python3
# Reset X check of the chip pins

import argparse
import json
import os
import re
import subprocess
import sys

BENCH = "tests/xcheck/xcheck_tb.sv"
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# The pin whose flop loses its reset in the faulty copy; it holds its value when idle
FAULT_PIN = "mbist_done"

# Cells of the layout without a function or a model
PHYSICAL_CELLS = ["bondpad_70x70"]


def log(message):
    print(f"reset_xcheck: {message}", flush=True)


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
    command += sources + [BENCH] + plusargs
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    passed = status == 0 and "XCHECK PASS" in text and "XCHECK FAIL" not in text
    errors = [line.strip() for line in text.splitlines() if "failed in" in line or "xcheck: cycle" in line]
    return passed, errors, log_path


def instances(text):
    # Yield each cell instance with its connections
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, match.group(1), pins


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


def main():
    parser = argparse.ArgumentParser(description="check that no chip pin is unknown after reset")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog")
    parser.add_argument("--work", default="build/logic/xcheck")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        sys.exit(f"reset_xcheck: missing {arguments.netlist}")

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

    # Stitched chains drive scan_out, which is then only checked for 0 or 1
    scan = re.search(r"^\s*sg13g2_sdf\w*\s", text, re.M) is not None
    plusargs = ["+bist", "+scan"] if scan else ["+bist"]
    faulty = os.path.join(arguments.work, "netlist_fault.v")
    open(faulty, "w").write(cut_reset(text, FAULT_PIN))

    # Follow the reset with a BIST run, so that the pins are also judged while it runs
    rtl = json.load(open(arguments.design))["files"]
    runs = [
        ("rtl", rtl, ["+bist"], True),
        ("netlist", [netlist], plusargs, True),
        ("netlist_fault", [faulty], plusargs, False),
    ]
    failed = 0
    for name, sources, extra, should_pass in runs:
        log(f"{name}: simulating")
        passed, errors, log_path = simulate(name, sources, arguments.work, extra)
        for line in [line for line in errors if "failed in" in line] or errors[:3]:
            log(f"{name}: {line}")
        if should_pass and passed:
            log(f"{name}: PASS, every pin 0 or 1 and at its reset value, then mbist_done 1 and mbist_fail 0")
        elif should_pass:
            log(f"{name}: FAIL, see {log_path}")
            failed += 1
        elif not passed and any(FAULT_PIN in line for line in errors):
            log(f"{name}: PASS, the unknown {FAULT_PIN} was found")
        else:
            log(f"{name}: FAIL, the unknown {FAULT_PIN} was not found, see {log_path}")
            failed += 1

    log("PASS" if failed == 0 else f"FAIL, {failed} of {len(runs)} runs")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
