#!/usr/bin/env python3
"""Filter microprogram assembler."""

import argparse
import re
import sys
from pathlib import Path

ROM_WORDS = 1024

REGISTER_FORMAT = {
    "fma": (0x01, "rd ra rb rc"),
    "fms": (0x02, "rd ra rb rc"),
    "rcp": (0x03, "rd ra"),
    "fsgn": (0x06, "rd ra rb fn"),
    "fmin": (0x07, "rd ra rb"),
    "fmax": (0x08, "rd ra rb"),
    "iadd": (0x10, "rd ra rb"),
    "isub": (0x11, "rd ra rb"),
    "iand": (0x12, "rd ra rb"),
    "ior": (0x13, "rd ra rb"),
    "isll": (0x14, "rd ra rb"),
    "isrl": (0x15, "rd ra rb"),
    "waith": (0x30, ""),
    "xfer": (0x33, "rd ra rb rc"),
    "rdpht": (0x34, "rd ra"),
    "wrg": (0x35, "ra rb"),
    "vinit": (0x36, ""),
    "vpht": (0x37, "ra rb fn"),
    "vgain": (0x38, "ra"),
    "vxupd": (0x39, "ra"),
    "vpupd": (0x3A, ""),
    "vcopy": (0x3B, ""),
    "vpropa": (0x3C, "ra"),
    "vpropb": (0x3D, "ra"),
    "vqadd": (0x3E, ""),
    "nop": (0x00, ""),
}

IMMEDIATE_OPS = {
    "itof": 0x04,
    "ftoi": 0x05,
    "iaddi": 0x18,
    "iandi": 0x19,
    "iori": 0x1A,
    "lih": 0x1B,
    "iext": 0x1C,
    "mfs": 0x31,
    "mts": 0x32,
}

BRANCH_OPS = {
    "br": 0x28,
    "beq": 0x29,
    "bne": 0x2A,
    "blt": 0x2B,
    "bf": 0x2C,
    "bnf": 0x2D,
    "jal": 0x2E,
    "jr": 0x2F,
}

MEMORY_OPS = {"ld": 0x20, "st": 0x21}
MEMORIES = {"chan": 0, "filt": 1, "meas": 2, "dump": 3}


class AsmError(Exception):
    pass


def parse_args():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=root / "firmware" / "filter.s", type=Path)
    parser.add_argument("--rom", default=root / "rtl" / "vtl_seq_rom.sv", type=Path)
    parser.add_argument("--hex", default=root / "tests" / "cases" / "filter_rom.hex", type=Path)
    parser.add_argument("--check", action="store_true",
                        help="compare the ROM and the image with the source, write nothing")
    return parser.parse_args()


def strip_comment(line):
    return line.split(";", 1)[0].strip()


class Assembler:
    def __init__(self):
        self.constants = {}
        self.registers = {f"r{n}": n for n in range(32)}
        self.labels = {}

    def value(self, text, line_number):
        expression = text.strip()
        for name in sorted(self.constants, key=len, reverse=True):
            expression = re.sub(rf"\b{re.escape(name)}\b", str(self.constants[name]), expression)
        for name in sorted(self.labels, key=len, reverse=True):
            expression = re.sub(rf"\b{re.escape(name)}\b", str(self.labels[name]), expression)
        if not re.fullmatch(r"[0-9a-fA-FxX+\-*() ]+", expression):
            raise AsmError(f"line {line_number}: cannot evaluate '{text}'")
        try:
            return int(eval(expression, {"__builtins__": {}}, {}))
        except Exception as error:
            raise AsmError(f"line {line_number}: cannot evaluate '{text}' ({error})")

    def register(self, text, line_number):
        name = text.strip()
        if name not in self.registers:
            raise AsmError(f"line {line_number}: '{name}' is not a register")
        return self.registers[name]

    def ranged(self, text, low, high, line_number):
        number = self.value(text, line_number)
        if number < low or number > high:
            raise AsmError(f"line {line_number}: {number} outside {low}..{high}")
        return number

    def first_pass(self, lines):
        address = 0
        statements = []
        for line_number, raw in enumerate(lines, 1):
            text = strip_comment(raw)
            if not text:
                continue
            if text.startswith(".equ"):
                parts = text.split(None, 2)
                if len(parts) != 3:
                    raise AsmError(f"line {line_number}: .equ needs a name and a value")
                if parts[1] in self.constants or parts[1] in self.registers:
                    raise AsmError(f"line {line_number}: '{parts[1]}' defined twice")
                self.constants[parts[1]] = self.value(parts[2], line_number)
                continue
            if text.startswith(".reg"):
                parts = text.split()
                if len(parts) != 3:
                    raise AsmError(f"line {line_number}: .reg needs a name and a register")
                if parts[1] in self.constants or parts[1] in self.registers:
                    raise AsmError(f"line {line_number}: '{parts[1]}' defined twice")
                self.registers[parts[1]] = self.register(parts[2], line_number)
                continue
            while ":" in text:
                label, text = text.split(":", 1)
                label = label.strip()
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", label):
                    raise AsmError(f"line {line_number}: bad label '{label}'")
                if label in self.labels or label in self.constants:
                    raise AsmError(f"line {line_number}: label '{label}' defined twice")
                self.labels[label] = address
                text = text.strip()
            if text:
                statements.append((line_number, address, text))
                address += 1
        if address > ROM_WORDS:
            raise AsmError(f"program of {address} words does not fit {ROM_WORDS}")
        return statements

    def encode(self, line_number, text):
        parts = text.split(None, 1)
        mnemonic = parts[0].lower()
        operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []

        if mnemonic in REGISTER_FORMAT:
            opcode, layout = REGISTER_FORMAT[mnemonic]
            fields = layout.split()
            if len(operands) != len(fields):
                raise AsmError(f"line {line_number}: {mnemonic} takes {len(fields)} operands")
            word = opcode << 26
            shifts = {"rd": 21, "ra": 16, "rb": 11, "rc": 6}
            for field, operand in zip(fields, operands):
                if field == "fn":
                    word |= self.ranged(operand, 0, 3, line_number)
                else:
                    word |= self.register(operand, line_number) << shifts[field]
            return word

        if mnemonic in IMMEDIATE_OPS:
            opcode = IMMEDIATE_OPS[mnemonic]
            word = opcode << 26
            if mnemonic == "itof":
                self.count(operands, 2, mnemonic, line_number)
                return (word | self.register(operands[0], line_number) << 21
                        | self.register(operands[1], line_number) << 16)
            if mnemonic == "ftoi":
                if len(operands) not in (2, 3):
                    raise AsmError(f"line {line_number}: ftoi takes rd, ra[, shift]")
                shift = self.ranged(operands[2], -128, 127, line_number) if len(operands) == 3 else 0
                return (word | self.register(operands[0], line_number) << 21
                        | self.register(operands[1], line_number) << 16 | (shift & 0xFF))
            if mnemonic == "iaddi":
                self.count(operands, 3, mnemonic, line_number)
                immediate = self.ranged(operands[2], -32768, 32767, line_number) & 0xFFFF
                return (word | self.register(operands[0], line_number) << 21
                        | self.register(operands[1], line_number) << 16 | immediate)
            if mnemonic in ("iandi", "iori"):
                self.count(operands, 3, mnemonic, line_number)
                immediate = self.ranged(operands[2], 0, 65535, line_number)
                return (word | self.register(operands[0], line_number) << 21
                        | self.register(operands[1], line_number) << 16 | immediate)
            if mnemonic == "lih":
                self.count(operands, 2, mnemonic, line_number)
                immediate = self.ranged(operands[1], 0, 65535, line_number)
                return word | self.register(operands[0], line_number) << 21 | immediate
            if mnemonic == "iext":
                self.count(operands, 4, mnemonic, line_number)
                position = self.ranged(operands[2], 0, 31, line_number)
                width = self.ranged(operands[3], 1, 32, line_number) & 0x1F
                return (word | self.register(operands[0], line_number) << 21
                        | self.register(operands[1], line_number) << 16 | width << 5 | position)
            if mnemonic == "mfs":
                self.count(operands, 2, mnemonic, line_number)
                return (word | self.register(operands[0], line_number) << 21
                        | self.ranged(operands[1], 0, 5, line_number))
            self.count(operands, 2, mnemonic, line_number)
            return (word | self.register(operands[1], line_number) << 16
                    | self.ranged(operands[0], 0, 4, line_number))

        if mnemonic in BRANCH_OPS:
            opcode = BRANCH_OPS[mnemonic]
            word = opcode << 26
            if mnemonic in ("br", "bf", "bnf"):
                self.count(operands, 1, mnemonic, line_number)
                return word | self.target(operands[0], line_number)
            if mnemonic == "jal":
                self.count(operands, 2, mnemonic, line_number)
                return (word | self.register(operands[0], line_number) << 21
                        | self.target(operands[1], line_number))
            if mnemonic == "jr":
                self.count(operands, 1, mnemonic, line_number)
                return word | self.register(operands[0], line_number) << 16
            self.count(operands, 3, mnemonic, line_number)
            return (word | self.register(operands[0], line_number) << 16
                    | self.register(operands[1], line_number) << 11
                    | self.target(operands[2], line_number))

        if mnemonic in MEMORY_OPS:
            self.count(operands, 4, mnemonic, line_number)
            memory = operands[1].lower()
            if memory not in MEMORIES:
                raise AsmError(f"line {line_number}: unknown memory '{operands[1]}'")
            if mnemonic == "st" and memory == "dump":
                raise AsmError(f"line {line_number}: the dump buffer cannot be written")
            offset = self.ranged(operands[3], 0, 255, line_number)
            return (MEMORY_OPS[mnemonic] << 26 | self.register(operands[0], line_number) << 21
                    | self.register(operands[2], line_number) << 16
                    | MEMORIES[memory] << 14 | offset)

        raise AsmError(f"line {line_number}: unknown mnemonic '{mnemonic}'")

    def count(self, operands, expected, mnemonic, line_number):
        if len(operands) != expected:
            raise AsmError(f"line {line_number}: {mnemonic} takes {expected} operands")

    def target(self, text, line_number):
        name = text.strip()
        if name not in self.labels:
            raise AsmError(f"line {line_number}: undefined label '{name}'")
        return self.labels[name]


def rom_text(words, source_name):
    lines = [
        f"// Filter microprogram ROM, generated by scripts/asm_filter.py from {source_name}",
        "",
        "module vtl_seq_rom (",
        "  input  logic [9:0]  address,",
        "  output logic [31:0] data",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, word in enumerate(words):
        lines.append(f"      10'd{address}: data = 32'h{word:08X};")
    lines += [
        "      default: data = 32'h00000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def hex_text(words):
    header = "// Generated by scripts/asm_filter.py from firmware/filter.s; one instruction a line, address 0 first\n"
    return header + "".join(f"{word:08x}\n" for word in words)


def check(path, expected):
    if not path.is_file():
        print(f"asm_filter: {path} is missing", file=sys.stderr)
        return False
    if path.read_text() != expected:
        print(f"asm_filter: {path} differs from the source, run scripts/asm_filter.py",
              file=sys.stderr)
        return False
    print(f"asm_filter: {path} matches")
    return True


def main():
    arguments = parse_args()
    print(f"asm_filter: reading {arguments.source}")
    lines = arguments.source.read_text().splitlines()
    assembler = Assembler()
    try:
        statements = assembler.first_pass(lines)
        print(f"asm_filter: {len(lines)} lines, {len(statements)} instructions, "
              f"{len(assembler.labels)} labels")
        words = [assembler.encode(line_number, text) for line_number, _, text in statements]
    except AsmError as error:
        print(f"asm_filter: error: {error}", file=sys.stderr)
        return 1
    rom = rom_text(words, "firmware/filter.s")
    image = hex_text(words)

    # Compare only, for CI
    if arguments.check:
        rom_ok = check(arguments.rom, rom)
        hex_ok = check(arguments.hex, image)
        return 0 if rom_ok and hex_ok else 1

    arguments.rom.write_text(rom)
    print(f"asm_filter: wrote {arguments.rom} ({len(words)} of {ROM_WORDS} words)")
    arguments.hex.parent.mkdir(parents=True, exist_ok=True)
    arguments.hex.write_text(image)
    print(f"asm_filter: wrote {arguments.hex}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
