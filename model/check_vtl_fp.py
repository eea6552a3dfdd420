#!/usr/bin/env python3
"""Self-check of the FP32 model"""

import random
import sys
from fractions import Fraction

import numpy as np

import vtl_fp as fp

failures = []
passes = 0


def check(name, got, expected):
    global passes
    if got == expected:
        passes += 1
    else:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def h(value):
    return fp.bits_of(value)


# Hand cases: (name, a, b, c, sub, result, invalid, overflow)
TWO_M24 = 0x33800000
HAND_CASES = [
    ("one times one", fp.ONE, fp.ONE, 0, 0, fp.ONE, 0, 0),
    ("plain product", h(1.5), h(1.5), 0, 0, h(2.25), 0, 0),
    ("c minus product", h(2.0), h(3.0), h(10.0), 1, h(4.0), 0, 0),
    ("tie to even down", fp.ONE, TWO_M24, fp.ONE, 0, fp.ONE, 0, 0),
    ("tie to even up", h(3.0), TWO_M24, fp.ONE, 0, 0x3F800002, 0, 0),
    ("above tie rounds up", 0x3F800001, TWO_M24, fp.ONE, 0, 0x3F800001, 0, 0),
    ("negative tie to even", h(-3.0), TWO_M24, h(-1.0), 0, 0xBF800002, 0, 0),
    # (1 + 2^-12)^2 - 1 = 2^-11 + 2^-24, which an unfused product would round away
    ("fused keeps product bits", 0x3F800800, 0x3F800800, h(-1.0), 0, 0x3A000400, 0, 0),
    ("exact cancellation", h(3.0), h(5.0), h(15.0), 1, 0x00000000, 0, 0),
    ("negative cancellation", h(-3.0), h(5.0), h(15.0), 0, 0x00000000, 0, 0),
    ("minus zero plus minus zero", fp.SIGN, fp.ONE, fp.SIGN, 0, fp.SIGN, 0, 0),
    ("zero minus zero product", 0, fp.ONE, fp.SIGN, 1, fp.SIGN, 0, 0),
    ("plus zero plus minus zero", 0, fp.ONE, fp.SIGN, 0, 0, 0, 0),
    ("minus zero product plus zero", fp.SIGN, fp.ONE, 0, 0, 0, 0, 0),
    ("zero product keeps c", 0, h(7.0), h(-2.5), 0, h(-2.5), 0, 0),
    ("subnormal a is zero", 0x00000001, h(2.0**100), h(1.0), 0, h(1.0), 0, 0),
    ("subnormal c is zero", h(3.0), h(5.0), 0x807FFFFF, 0, h(15.0), 0, 0),
    ("subnormal both signs", 0x80000001, fp.ONE, 0x807FFFFF, 0, fp.SIGN, 0, 0),
    ("overflow to infinity", fp.LARGEST_FINITE, h(2.0), 0, 0, 0x7F800000, 0, 1),
    ("negative overflow", fp.LARGEST_FINITE, h(-2.0), 0, 0, 0xFF800000, 0, 1),
    ("overflow by rounding", fp.LARGEST_FINITE, fp.ONE, 0x73000000, 0, 0x7F800000, 0, 1),
    ("largest finite kept", fp.LARGEST_FINITE, fp.ONE, 0x72800000, 0, fp.LARGEST_FINITE, 0, 0),
    ("largest finite from sum", fp.LARGEST_FINITE, h(-1.0), fp.LARGEST_FINITE, 1, 0x7F800000, 0, 1),
    ("minimum normal product", 0x20000000, 0x20000000, 0, 0, 0x00800000, 0, 0),
    # 2^-126 (1 - 2^-46) rounds up to the minimum normal
    ("flush edge rounds up", 0x20000001, 0x1FFFFFFF, 0, 0, 0x00800000, 0, 0),
    # 2^-126 (1 - 2^-24) needs no rounding and is flushed
    ("flush edge flushed", 0x20000000, 0x1FFFFFFF, 0, 0, 0x00000000, 0, 0),
    ("flush keeps sign", 0xA0000000, 0x1FFFFFFF, 0, 0, fp.SIGN, 0, 0),
    ("flush after cancellation", 0x00800001, fp.ONE, 0x00800000, 1, fp.SIGN, 0, 0),
    ("flush after negative cancel", 0x80800001, fp.ONE, 0x00800000, 0, fp.SIGN, 0, 0),
    ("difference of normals", 0x00800000, fp.ONE, 0x00800001, 1, 0x00000000, 0, 0),
    ("nan a", 0x7FC00001, fp.ONE, fp.ONE, 0, fp.CANONICAL_NAN, 1, 0),
    ("nan b negative", fp.ONE, 0xFF800001, fp.ONE, 0, fp.CANONICAL_NAN, 1, 0),
    ("nan c", fp.ONE, fp.ONE, 0x7FFFFFFF, 0, fp.CANONICAL_NAN, 1, 0),
    ("infinity times zero", 0x7F800000, 0, fp.ONE, 0, fp.CANONICAL_NAN, 1, 0),
    ("zero times infinity", 0, 0xFF800000, fp.ONE, 0, fp.CANONICAL_NAN, 1, 0),
    ("infinity times subnormal", 0x7F800000, 0x00000010, fp.ONE, 0, fp.CANONICAL_NAN, 1, 0),
    ("infinity minus infinity", 0x7F800000, fp.ONE, 0x7F800000, 1, fp.CANONICAL_NAN, 1, 0),
    ("infinity plus infinity", 0x7F800000, fp.ONE, 0x7F800000, 0, 0x7F800000, 0, 0),
    ("infinite product", 0x7F800000, h(-2.0), fp.ONE, 0, 0xFF800000, 0, 0),
    ("infinite product subtracted", 0x7F800000, h(2.0), fp.ONE, 1, 0xFF800000, 0, 0),
    ("infinite c", fp.ONE, fp.ONE, 0xFF800000, 0, 0xFF800000, 0, 0),
    ("infinite c zero product", 0, fp.ONE, 0x7F800000, 0, 0x7F800000, 0, 0),
    ("product exceeds range c inf", fp.LARGEST_FINITE, fp.LARGEST_FINITE, 0xFF800000, 0, 0xFF800000, 0, 0),
    ("huge product cancels", fp.LARGEST_FINITE, h(-1.0), fp.LARGEST_FINITE, 0, 0, 0, 0),
    ("wide alignment", fp.ONE, 0x01000000, h(1.0), 0, fp.ONE, 0, 0),
    ("wide alignment sticky", fp.ONE, 0x01000000, h(-1.0), 0, h(-1.0), 0, 0),
    ("c far below product", h(2.0**60), h(2.0**60), h(-1.0), 0, h(2.0**120), 0, 0),
    ("tie below one to even", fp.ONE, 0x33000000, fp.ONE, 1, fp.ONE, 0, 0),
    ("sticky below tie", 0x3F800100, 0x33000000, fp.ONE, 1, 0x3F7FFFFF, 0, 0),
    ("sticky above tie", 0x3F7FFF00, 0x33000000, fp.ONE, 1, fp.ONE, 0, 0),
    ("one minus ulp", fp.ONE, 0x33800000, h(1.0), 1, 0x3F7FFFFF, 0, 0),
]


def run_hand_cases():
    print("hand cases")
    for name, a, b, c, sub, result, invalid, overflow in HAND_CASES:
        got = fp.fma(a, b, c, sub)
        check(name, (got[0], int(got[1]), int(got[2])), (result, invalid, overflow))


def flush_input(bits):
    if fp.is_zero(bits):
        return bits & fp.SIGN
    return bits


def random_operand(rng, centre=127, spread=30):
    sign = rng.getrandbits(1)
    exponent = min(254, max(1, int(rng.gauss(centre, spread))))
    return fp.pack(sign, exponent, rng.getrandbits(23))


def two_sum_exact(left, right):
    total = left + right
    virtual = total - left
    error = (left - (total - virtual)) + (right - virtual)
    return total, error == 0.0


def run_numpy_compare(count, seed):
    print(f"numpy float64 comparison, {count} random cases")
    rng = random.Random(seed)
    compared = 0
    skipped = 0
    mismatches = 0
    for index in range(count):
        centre = 127
        a = random_operand(rng, centre, 20)
        b = random_operand(rng, centre, 20)

        # aim the addend near the product to exercise cancellation
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c = random_operand(rng, product_exponent, rng.choice([1, 3, 12]))
        if rng.random() < 0.05:
            c = rng.getrandbits(32)
        sub = rng.getrandbits(1)

        a64 = np.float64(fp.float_of(flush_input(a)))
        b64 = np.float64(fp.float_of(flush_input(b)))
        c64 = np.float64(fp.float_of(flush_input(c)))
        if fp.is_nan(a) or fp.is_nan(b) or fp.is_nan(c):
            skipped += 1
            continue
        product = a64 * b64
        if sub:
            product = -product
        with np.errstate(all="ignore"):
            total, exact = two_sum_exact(product, c64)
        if not exact or not np.isfinite(total):
            skipped += 1
            continue
        if total != 0 and abs(total) < 2.0**-126:
            skipped += 1
            continue

        with np.errstate(all="ignore"):
            expected = int(np.float32(total).view(np.uint32))
        got = fp.fma(a, b, c, sub)[0]
        compared += 1
        if got != expected:
            mismatches += 1
            if mismatches < 10:
                print(f"FAIL numpy {a:08x} {b:08x} {c:08x} {sub}: {got:08x} vs {expected:08x}")
    print(f"  {compared} compared, {skipped} skipped where float64 could round differently")
    check("numpy comparison", mismatches, 0)
    return compared


def fraction_of(bits):
    if fp.is_zero(bits):
        return Fraction(0)
    sign, exponent, mantissa = fp.fields(bits)
    value = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def round_fraction(value):
    """Independent rounding of a non-zero exact value, by repeated scaling."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1
    biased = exponent + 127
    if biased < 1:
        return sign << 31, False
    if biased > 254:
        return (sign << 31) | 0x7F800000, True
    return (sign << 31) | (biased << 23) | (integer - (1 << 23)), False


def run_fraction_compare(count, seed):
    print(f"exact rational comparison, {count} random cases")
    rng = random.Random(seed)
    mismatches = 0
    for index in range(count):
        a = random_operand(rng, 127, 60)
        b = random_operand(rng, 127, 60)
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c = random_operand(rng, product_exponent, rng.choice([1, 5, 30, 80]))
        sub = rng.getrandbits(1)
        exact = fraction_of(c) + (-1 if sub else 1) * fraction_of(a) * fraction_of(b)
        if exact == 0:
            continue
        expected = round_fraction(exact)
        got = fp.fma(a, b, c, sub)
        if (got[0], got[2]) != expected:
            mismatches += 1
            if mismatches < 10:
                print(f"FAIL rational {a:08x} {b:08x} {c:08x} {sub}: {got[0]:08x} vs {expected[0]:08x}")
    check("rational comparison", mismatches, 0)


def run_seed_checks():
    print("reciprocal seed")
    for index in range(128):
        midpoint = 1.0 + (index + 0.5) / 128.0
        expected = min(255, round(256.0 * (2.0 / midpoint - 1.0)))
        check(f"seed table {index}", fp.SEED_TABLE[index], expected)
    check("seed of one", fp.recip_seed(fp.ONE), (fp.pack(0, 126, 254 << 15), False))
    check("seed of two", fp.recip_seed(h(2.0)), (fp.pack(0, 125, 254 << 15), False))
    check("seed of minus three", fp.recip_seed(h(-3.0))[0] >> 31, 1)
    check("seed of zero", fp.recip_seed(0), (fp.LARGEST_FINITE, True))
    check("seed of minus zero", fp.recip_seed(fp.SIGN), (fp.SIGN | fp.LARGEST_FINITE, True))
    check("seed of subnormal", fp.recip_seed(0x00000005), (fp.LARGEST_FINITE, True))
    check("seed of infinity", fp.recip_seed(0xFF800000), (fp.SIGN | fp.LARGEST_FINITE, True))
    check("seed of nan", fp.recip_seed(0x7FC00000), (fp.LARGEST_FINITE, True))
    check("seed of 2^125", fp.recip_seed(0x7E000000), (fp.pack(0, 1, 254 << 15), False))
    check("seed of 2^126", fp.recip_seed(0x7E800000), (0, False))
    check("seed of 2^127", fp.recip_seed(0x7F000000), (0, False))
    check("seed of largest negative", fp.recip_seed(0xFF7FFFFF), (fp.SIGN, False))


def ulp_distance(left, right):
    def ordered(bits):
        return -(bits & 0x7FFFFFFF) if bits >> 31 else bits
    return abs(ordered(left) - ordered(right))


def run_recip_accuracy(count, seed):
    print(f"reciprocal accuracy, {count} random cases")
    rng = random.Random(seed)
    worst = 0
    histogram = {}
    for index in range(count):
        x = random_operand(rng, 127, 40)
        if (x >> 23) & 0xFF > 252:
            continue
        y, flag = fp.recip(x)
        with np.errstate(all="ignore"):
            expected = int(np.float32(1.0 / np.float64(fp.float_of(x))).view(np.uint32))
        if fp.is_zero(expected):
            continue
        distance = ulp_distance(y, expected)
        histogram[distance] = histogram.get(distance, 0) + 1
        worst = max(worst, distance)
    print(f"  ulp error histogram {dict(sorted(histogram.items()))}")
    check("reciprocal within 2 ulp", worst <= 2, True)
    check("reciprocal of one", fp.recip(fp.ONE), (fp.ONE, False))
    check("reciprocal of minus four", fp.recip(h(-4.0)), (h(-0.25), False))
    check("reciprocal of zero flags", fp.recip(0)[1], True)


def run_converter_checks(count, seed):
    print(f"converters, {count} random cases")
    rng = random.Random(seed)
    for value, expected in [(0, 0), (1, fp.ONE), (-1, h(-1.0)), (1 << 24, h(2.0**24)),
                            ((1 << 24) + 1, h(2.0**24)), ((1 << 24) + 3, h(2.0**24 + 4)),
                            (fp.INT32_MIN, h(-2.0**31)), (fp.INT32_MAX, h(2.0**31)),
                            (0x7FFFFFC0, 0x4F000000), (0x7FFFFF40, 0x4EFFFFFE)]:
        check(f"int2fp {value}", fp.int2fp(value & 0xFFFFFFFF), expected)
    for bits, shift, expected in [(h(0.5), 0, (0, False)), (h(1.5), 0, (2, False)),
                                  (h(2.5), 0, (2, False)), (h(-2.5), 0, (-2, False)),
                                  (h(-3.5), 0, (-4, False)), (h(1.0), 31, (fp.INT32_MAX, True)),
                                  (h(-1.0), 31, (fp.INT32_MIN, False)), (h(-1.0), 32, (fp.INT32_MIN, True)),
                                  (0xFF800000, 0, (fp.INT32_MIN, True)), (0x7F800000, 0, (fp.INT32_MAX, True)),
                                  (0x00400000, 100, (0, False)), (h(3.0), -1, (2, False)),
                                  (h(1000.0), -128, (0, False)), (h(2.0**-30), 127, (fp.INT32_MAX, True))]:
        check(f"fp2int {bits:08x} shift {shift}", fp.fp2int(bits, shift), expected)

    mismatches = 0
    for index in range(count):
        value = fp.to_signed32(rng.getrandbits(rng.choice([8, 24, 25, 32])) << rng.choice([0, 0, 5]))
        expected = int(np.float32(np.float64(value)).view(np.uint32)) if value else 0
        if fp.int2fp(value & 0xFFFFFFFF) != expected:
            mismatches += 1
        bits = random_operand(rng, 140, 12)
        shift = rng.randint(-20, 20)
        scaled = np.float64(fp.float_of(bits)) * 2.0**shift
        integer = int(np.clip(np.rint(scaled), fp.INT32_MIN, fp.INT32_MAX))
        if fp.fp2int(bits, shift)[0] != integer:
            mismatches += 1
    check("converter comparison", mismatches, 0)


def main():
    run_hand_cases()
    run_numpy_compare(200000, 1)
    run_fraction_compare(20000, 2)
    run_seed_checks()
    run_recip_accuracy(20000, 3)
    run_converter_checks(20000, 4)
    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
