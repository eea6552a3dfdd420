#!/usr/bin/env python3
# Signature register forces of the BIST bench

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+\s|\w+)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"sg13g2_s?df\w*$")
MACRO_MASTER = {"1P": "RM_IHPSG13_1P_256x32_c2_bm_bist", "2P": "RM_IHPSG13_2P_256x32_c2_bm_bist"}
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$")


def log(message):
    print(f"misr_force: {message}", flush=True)


def engine_path(engine):
    if engine == 7:
        return "u_core.u_mbist_ctrl.u_engine_dump"
    return f"u_core.u_mbist_ctrl.g_sp[{engine}].u_engine"


def read_cells(path):
    """Master and connections of every instance, by its name without escapes."""
    cells = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master == "module":
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        cells[name] = (master, pins)
    return cells


def reference(net):
    """The net as a name that a hierarchical reference can take."""
    if net.startswith("\\"):
        return net + " "
    if PLAIN_NAME.match(net):
        return net
    raise ValueError(f"cannot refer to net '{net}'")


def netlist_targets(cells, bits):
    """Q net of each engine's signature flop, found by its register name."""
    targets = []
    missing = []
    for engine, bit in enumerate(bits):
        register = f"{engine_path(engine)}.u_misr.signature[{bit}]"
        found = [(name, cell) for name, cell in cells.items()
                 if name == register or name.startswith(register + "$")]
        flops = [(name, master, pins) for name, (master, pins) in found if FLOP.match(master)]
        if len(flops) != 1 or not flops[0][2].get("Q"):
            missing.append(f"{register}: {len(flops)} flops with a Q connection "
                           f"among {len(found)} cells of that name")
            continue
        name, master, pins = flops[0]
        targets.append((register, f"net {pins['Q']}, Q of {name} ({master})", reference(pins["Q"])))
    return targets, missing


def check_macros(cells, macros):
    """Each macro wrapper's instance of the kit's macro must be in the netlist."""
    missing = []
    for index, macro in enumerate(macros):
        wanted = MACRO_MASTER["2P" if index == 7 else "1P"]
        name = f"u_core.{macro}.u_macro"
        master = cells.get(name, (None,))[0]
        if master != wanted:
            missing.append(f"{name} is {master or 'missing'}, expected {wanted}")
        else:
            log(f"macro {index}: {name} ({master})")
    return missing


def write_module(path, targets, values, bits, source):
    lines = [
        "// Signature register forces of the BIST bench",
        f"// Written by tests/bist_fault/misr_force.py for {source}.",
        "",
        "module bist_fault_misr_force;",
        "",
        "  // Hold the bit of the engine that the bench names, then answer",
        "  initial begin",
        "    wait (bist_fault_tb.misr_engine >= 0);",
        "    case (bist_fault_tb.misr_engine)",
    ]
    for engine, ((register, found, target), value, bit) in enumerate(zip(targets, values, bits)):
        shown = found.replace("\\", "\\\\")
        lines += [
            f"      {engine}: begin",
            f"        force bist_fault_tb.dut.{target} = 1'b{value};",
            f"        $display(\"bist_fault_tb: signature register of engine {engine}, bit {bit} held at {value} on {shown}\");",
            "      end",
        ]
    lines += [
        "      default: $error(\"bist_fault_tb: no force for engine %0d\", bist_fault_tb.misr_engine);",
        "    endcase",
        "    bist_fault_tb.misr_held = bist_fault_tb.misr_engine;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="write the signature register forces of the BIST bench")
    parser.add_argument("--bits", required=True, help="signature bit of each engine, comma separated")
    parser.add_argument("--values", required=True, help="held value of each engine, comma separated")
    parser.add_argument("--macros", required=True, help="macro instances in engine order, comma separated")
    parser.add_argument("--netlist", help="gate-level netlist; the RTL's names are taken without it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    bits = [int(bit) for bit in arguments.bits.split(",")]
    values = [int(value) for value in arguments.values.split(",")]
    macros = arguments.macros.split(",")
    if not (len(bits) == len(values) == len(macros) == 8) or any(value not in (0, 1) for value in values):
        log("FAIL, eight engines need a bit, a value 0 or 1 and a macro each")
        return 1

    # Take the RTL's register names as they are
    if arguments.netlist is None:
        targets = []
        for engine, bit in enumerate(bits):
            register = f"{engine_path(engine)}.u_misr.signature[{bit}]"
            targets.append((register, f"register {register}", register))
        write_module(arguments.out, targets, values, bits, "the RTL")
        log(f"RTL names written to {arguments.out}")
        return 0

    # Find the flops and macros of the netlist
    try:
        cells = read_cells(arguments.netlist)
        log(f"{len(cells)} cells in {arguments.netlist}")
        targets, missing = netlist_targets(cells, bits)
    except (OSError, ValueError) as error:
        log(f"FAIL, {error}")
        return 1
    missing += check_macros(cells, macros)
    for register, found, target in targets:
        log(f"{register}: {found}")
    if missing:
        for item in missing:
            log(f"not found: {item}")
        log(f"FAIL, {len(missing)} names not found in {arguments.netlist}")
        return 1
    write_module(arguments.out, targets, values, bits, arguments.netlist)
    log(f"netlist names written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
