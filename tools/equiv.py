#!/usr/bin/env python3
# Equivalence proofs of the chip netlists

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

KIT_LIB = "{pdk}/ihp-sg13g2/libs.ref"
LIBRARIES = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]

# Cells of the layout without a function: bond pads under the pad cells
PHYSICAL_CELLS = ["bondpad_70x70"]

SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
OUTPUT_PAD = r"sg13g2_IOPadOut\w*"
INPUT_PAD = r"sg13g2_IOPadIn"


def log(message):
    print(f"equiv: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog")
    parser.add_argument("--golden", help="gate-level Verilog to prove against in place of the RTL")
    parser.add_argument("--stages", help="synthesis stages, taken as hints against the RTL")
    parser.add_argument("--work", required=True, help="folder of the proof")
    parser.add_argument("--wall", type=int, default=1800, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", metavar="PORT",
                        help="invert the output PORT in the copy of the netlist and expect a difference")
    return parser.parse_args()


def pads(text, kind):
    # Yield each pad's span and its connections, pin by pin
    for match in re.finditer(kind + r"\s+(\\\S+|\w+)\s*\(([^;]*)\);", text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        yield match, pins


def pad_text(match, pins):
    # End every net with a space, which closes an escaped name
    head = match.group(0).split("(", 1)[0]
    return head + "(" + ", ".join(f".{pin}({net} )" for pin, net in pins.items()) + ");"


def has_scan(netlist_text):
    # Scan flops, or scan outputs that no longer come from the RTL's tie cells
    if re.search(r"^\s*sg13g2_sdf\w*\s", netlist_text, re.M):
        return True
    tie_nets = set(net.strip() for net in re.findall(r"\.L_LO\(([^()]*)\)", netlist_text)) | {"1'b0"}
    for match, pins in pads(netlist_text, OUTPUT_PAD):
        if pins.get("pad", "").startswith(SCAN_OUTPUT) and pins.get("c2p") not in tie_nets:
            return True
    return False


def replace_pads(text, change, kind=OUTPUT_PAD):
    pieces = []
    last = 0
    count = 0
    for match, pins in pads(text, kind):
        changed = change(dict(pins))
        if changed is not None:
            changed, before = changed if isinstance(changed, tuple) else (changed, "")
            pieces += [text[last:match.start()], before, pad_text(match, changed)]
            last = match.end()
            count += 1
    return "".join(pieces) + text[last:], count


def remove_scan_outputs(text):
    # Take the port off and tie the pads' core input low, as the RTL does before stitching
    text = re.sub(r",\s*" + SCAN_OUTPUT + r"\s*\)", ")", text, count=1)
    text = re.sub(r"^\s*output\s*(\[[^\]]*\])?\s*" + SCAN_OUTPUT + r"\s*;\s*\n", "", text, count=1, flags=re.M)

    def untie(pins):
        if not pins.get("pad", "").startswith(SCAN_OUTPUT):
            return None
        pins["c2p"] = "1'b0"
        pins["pad"] = ""
        return pins

    text, count = replace_pads(text, untie)
    text = re.sub(r"\.(\w+)\(\s*" + SCAN_OUTPUT + r"(\[\d+\])?\s*\)", r".\1()", text)
    if re.search(r"\b" + SCAN_OUTPUT + r"\b", text):
        sys.exit(f"equiv: {SCAN_OUTPUT} is still named in the netlist after its removal")
    return text, count


def hold_scan_enable(text):
    # Drive the core side of the scan enable pad low, since the checker holds the port
    # only up to the pad, which it compares at its pins
    nets = []

    def cut(pins):
        if pins.get("pad") != SCAN_ENABLE:
            return None
        nets.append(pins["p2c"])
        pins["p2c"] = ""
        return pins

    text, count = replace_pads(text, cut, INPUT_PAD)
    if count != 1:
        sys.exit(f"equiv: {count} input pads take {SCAN_ENABLE}")
    head, tail = text.rsplit("endmodule", 1)
    return head + f"  assign {nets[0]} = 1'b0;\nendmodule" + tail


def invert_output(text, port):
    # Put an inverter between the output pad of PORT and its driver
    def cut(pins):
        if pins.get("pad") != port:
            return None
        driver = pins["c2p"]
        pins["c2p"] = "equiv_fault_net"
        return pins, f"wire equiv_fault_net;\n  sg13g2_inv_1 equiv_fault_inv (.A({driver} ), .Y(equiv_fault_net));\n  "

    text, count = replace_pads(text, cut)
    if count != 1:
        sys.exit(f"equiv: {count} output pads drive {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_reference(top, libraries, files, scan, work, inputs):
    command = [
        "gatesyn", "ref", "--top", top,
        *[word for library in libraries for word in ("--lib", library)],
        "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(work, "ref.findings"),
    ]
    if scan:
        command += ["--remove-port", SCAN_OUTPUT]
    command += files
    log("writing the reference from the RTL")
    with open(os.path.join(work, "ref.log"), "w") as ref_log:
        if subprocess.run(command, stdout=ref_log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference could not be written, see {work}/ref.log")


def main():
    arguments = parse_arguments()
    design = json.load(open(arguments.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [os.path.join(KIT_LIB.format(pdk=pdk), library) for library in LIBRARIES]
    files = [os.path.realpath(path) for path in design["files"]]
    needed = libraries + [arguments.netlist] + ([arguments.golden] if arguments.golden else files)
    for path in needed:
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing {path}")

    # Work in the real folder, inputs one folder below, since the checker refuses links
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    golden_name = arguments.golden or "the RTL"
    log(f"{arguments.netlist} against {golden_name}, in {work}")

    # Copy the netlist, without scan outputs if the chains are stitched
    text = open(arguments.netlist).read()
    scan = has_scan(text)
    if scan:
        text, count = remove_scan_outputs(text)
        text = hold_scan_enable(text)
        log(f"scan found: {SCAN_ENABLE} held at 0, {SCAN_OUTPUT} taken off ({count} pads)")
    if arguments.fault:
        text = invert_output(text, arguments.fault)
        log(f"fault: {arguments.fault} inverted in the copy")
    open(os.path.join(inputs, "net.v"), "w").write(text)

    # Write the golden side
    if arguments.golden:
        golden = open(arguments.golden).read()
        if scan:
            golden, _ = remove_scan_outputs(golden)
            golden = hold_scan_enable(golden)
        open(os.path.join(inputs, "golden.v"), "w").write(golden)
        lines = [
            "input_paths: ['in/golden.v', 'in/net.v']",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            f"liberty_files: {quoted(libraries)}",
            "mode: replace",
        ]
    else:
        write_reference(top, libraries, files, scan, work, inputs)
        # The golden's x (reads past an array's end, case defaults) may take any value, as in synthesis
        lines = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            f"liberty_files: {quoted(libraries)}",
            "mode: replace",
            "golden_x: dont_care",
            "coarse_cells: true",
        ]
        if arguments.stages:
            if not os.path.isdir(arguments.stages):
                sys.exit(f"equiv: missing {arguments.stages}")
            shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
            lines.append("hints: ['in/stages']")

    # Write the job
    lines += [
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
    ]
    if scan:
        lines.append(f"constants: {{{SCAN_ENABLE}: 0}}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")

    # Run the proof; only exit 0 is a pass
    log(f"proving, clocks {', '.join(clocks)}, wall budget {arguments.wall} s")
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    verdict = [line for line in open(os.path.join(work, "eqcheck.out")) if "Verdict:" in line]
    log(verdict[-1].split("[eqcheck] ", 1)[-1].strip() if verdict else f"no verdict, exit {status}")

    if arguments.fault:
        if status == 1:
            log("PASS: the inverted output was found")
            return 0
        log(f"FAIL: the inverted output was not found (exit {status})")
        return 1
    log("PASS" if status == 0 else f"FAIL (exit {status})")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
