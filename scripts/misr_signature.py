#!/usr/bin/env python3
"""MISR-NOT signatures for the memory BIST (generator of the constants in vtl_mbist_engine)."""

import argparse
import re
import sys

WIDTH = 32
# Feedback taps of x^32 + x^22 + x^2 + x + 1 (bit i set for the x^i term, 0 < i < 32)
TAPS = (1 << 22) | (1 << 2) | (1 << 1)
MASK = (1 << WIDTH) - 1
WORDS = 256
SELF_TEST_CYCLES = 64
BACKGROUNDS = (0xAAAAAAAA, 0x00000000)


def step(state, data, fault=None):
    """One clock of the MISR-NOT with internal XOR feedback and a NOT after the last stage."""
    if fault is not None and fault[0] == "flop":
        state = force_bit(state, fault[1], fault[2])
    last = (state >> (WIDTH - 1)) & 1
    feedback = last if (fault is not None and fault[0] == "no_not") else last ^ 1
    if fault is not None and fault[0] == "feedback":
        feedback = fault[1]
    tap_value = {}
    for bit in range(WIDTH):
        if bit == 0 or (TAPS >> bit) & 1:
            tap_value[bit] = feedback
    if fault is not None and fault[0] == "branch":
        tap_value[fault[1]] = fault[2]
    if fault is not None and fault[0] == "input":
        data |= 1 << fault[1]
    shifted = (state << 1) & MASK
    next_state = shifted ^ data
    for bit, value in tap_value.items():
        next_state ^= value << bit
    if fault is not None and fault[0] == "flop":
        next_state = force_bit(next_state, fault[1], fault[2])
    return next_state


def force_bit(value, bit, level):
    return (value | (1 << bit)) if level else (value & ~(1 << bit))


def self_check_signature(fault=None):
    state = 0
    for _ in range(SELF_TEST_CYCLES):
        state = step(state, 0, fault)
    return state


def march_reads():
    """Read data of a fault-free March C- run, in the order the engine compacts it."""
    for background in BACKGROUNDS:
        for element in range(1, 6):
            inverted = element in (2, 4)
            word = background ^ (MASK if inverted else 0)
            for _ in range(WORDS):
                yield word


def march_signature():
    state = 0
    for word in march_reads():
        state = step(state, word)
    return state


def fault_list():
    """Single faults of the compactor: stuck flops, feedback net and branches, missing NOT, inputs stuck at 1."""
    faults = []
    for bit in range(WIDTH):
        for level in (0, 1):
            faults.append(("flop", bit, level))
    for level in (0, 1):
        faults.append(("feedback", level))
    faults.append(("no_not",))
    for bit in range(WIDTH):
        if bit == 0 or (TAPS >> bit) & 1:
            for level in (0, 1):
                faults.append(("branch", bit, level))
    # Input stuck-at-0 is left to the March run, which drives every input both ways
    for bit in range(WIDTH):
        faults.append(("input", bit))
    return faults


def poly_mulmod(a, b, poly):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> WIDTH:
            a ^= poly
    return result


def poly_powmod(exponent, poly):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, poly)
        base = poly_mulmod(base, base, poly)
        exponent >>= 1
    return result


def is_primitive():
    poly = (1 << WIDTH) | TAPS | 1
    order = (1 << WIDTH) - 1
    # Prime factors of 2^32 - 1
    factors = (3, 5, 17, 257, 65537)
    if poly_powmod(order, poly) != 1:
        return False
    return all(poly_powmod(order // f, poly) != 1 for f in factors)


def rtl_constant(text, name):
    match = re.search(r"\b" + name + r"\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    if match is None:
        return None
    return int(match.group(1).replace("_", ""), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=2, metavar=("ENGINE_SV", "MISR_SV"),
                        help="compare the constants in the RTL with the computed ones")
    args = parser.parse_args()
    errors = 0

    print("checking that the feedback polynomial is primitive")
    if not is_primitive():
        print("FAIL: polynomial is not primitive")
        errors += 1

    self_signature = self_check_signature()
    print(f"self-check signature after {SELF_TEST_CYCLES} cycles: 32'h{self_signature:08X}")

    print("fault-simulating the self-check")
    missed = [f for f in fault_list() if self_check_signature(f) == self_signature]
    print(f"{len(fault_list()) - len(missed)} of {len(fault_list())} faults detected")
    for fault in missed:
        print(f"FAIL: self-check misses {fault}")
        errors += 1

    march = march_signature()
    print(f"March C- signature over {len(BACKGROUNDS)} backgrounds: 32'h{march:08X}")

    if args.check:
        engine_text = open(args.check[0], encoding="utf-8").read()
        misr_text = open(args.check[1], encoding="utf-8").read()
        expected = {
            (engine_text, "SELF_SIGNATURE"): self_signature,
            (engine_text, "MARCH_SIGNATURE"): march,
            (misr_text, "TAPS"): TAPS,
        }
        for (text, name), value in expected.items():
            found = rtl_constant(text, name)
            if found is None:
                print(f"FAIL: {name} not found in the RTL")
                errors += 1
            elif found != value:
                print(f"FAIL: {name} is 32'h{found:08X} in the RTL, computed 32'h{value:08X}")
                errors += 1
            else:
                print(f"{name} matches")
        engine_cycles = re.search(r"\bSELF_TEST_CYCLES\s*=\s*(\d+)", engine_text)
        if engine_cycles is None or int(engine_cycles.group(1)) != SELF_TEST_CYCLES:
            print("FAIL: SELF_TEST_CYCLES in the RTL differs or is missing")
            errors += 1
        else:
            print("SELF_TEST_CYCLES matches")

    print("PASS" if errors == 0 else f"FAIL: {errors} error(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
