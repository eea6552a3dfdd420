"""FP32 arithmetic of the filter datapath"""

import struct

CANONICAL_NAN = 0x7FC00000
LARGEST_FINITE = 0x7F7FFFFF
ONE = 0x3F800000
SIGN = 0x80000000

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    sign, exponent, mantissa = fields(bits)
    return exponent == 255 and mantissa != 0


def is_inf(bits):
    sign, exponent, mantissa = fields(bits)
    return exponent == 255 and mantissa == 0


def is_zero(bits):
    # exponent field 0 counts as zero, subnormals included
    return (bits >> 23) & 0xFF == 0


def pack(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def round_exact(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP32, RNE, flushing results below 2**-126.

    Returns (bits, overflow). The magnitude must be non-zero.
    """
    length = magnitude.bit_length()

    # round to 24 significant bits
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
    else:
        shift = length - 24
        quotient = magnitude << (24 - length)

    # value = quotient * 2**(biased - 150), quotient in [2**23, 2**24)
    biased = scale + shift + 150
    if biased < 1:
        return pack(sign, 0, 0), False
    if biased > 254:
        return pack(sign, 255, 0), True
    return pack(sign, biased, quotient & 0x7FFFFF), False


def fma(a, b, c, sub=0):
    """R = C + A*B (sub = 0) or C - A*B (sub = 1).

    Returns (result, invalid, overflow).
    """
    sign_a, exp_a, man_a = fields(a)
    sign_b, exp_b, man_b = fields(b)
    sign_c, exp_c, man_c = fields(c)
    sign_p = sign_a ^ sign_b ^ (sub & 1)

    # NaN inputs and invalid operations
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN, True, False
    inf_p = is_inf(a) or is_inf(b)
    zero_p = exp_a == 0 or exp_b == 0
    if inf_p and zero_p:
        return CANONICAL_NAN, True, False
    if inf_p and is_inf(c) and sign_c != sign_p:
        return CANONICAL_NAN, True, False

    # infinite operands
    if inf_p:
        return pack(sign_p, 255, 0), False, False
    if is_inf(c):
        return c, False, False

    # zero operands
    zero_c = exp_c == 0
    if zero_p and zero_c:
        return pack(sign_p & sign_c, 0, 0), False, False
    if zero_p:
        return c, False, False

    # exact sum on a common scale
    sig_p = ((1 << 23) | man_a) * ((1 << 23) | man_b)
    scale_p = exp_a + exp_b - 300
    if zero_c:
        sig_c = 0
        scale_c = scale_p
    else:
        sig_c = (1 << 23) | man_c
        scale_c = exp_c - 150
    scale = min(scale_p, scale_c)
    term_p = sig_p << (scale_p - scale)
    term_c = sig_c << (scale_c - scale)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return 0, False, False

    result, overflow = round_exact(1 if total < 0 else 0, abs(total), scale)
    return result, False, overflow


def fma_value(a, b, c, sub=0):
    return fma(a, b, c, sub)[0]


# Reciprocal seed table
def seed_entry(index):
    # 256 * (2 / (1 + (i + 0.5) / 128) - 1) = 256 * (255 - 2i) / (257 + 2i), rounded half up
    numerator = 256 * (255 - 2 * index)
    denominator = 257 + 2 * index
    rounded = (2 * numerator + denominator) // (2 * denominator)
    return min(255, rounded)


SEED_TABLE = [seed_entry(index) for index in range(128)]


def recip_seed(x):
    """Seed y0 ~ 1/x. Returns (y0, flag)."""
    sign, exponent, mantissa = fields(x)
    if exponent == 0 or exponent == 255:
        return pack(sign, 0, 0) | LARGEST_FINITE, True
    seed_exponent = 253 - exponent
    if seed_exponent < 1:
        return pack(sign, 0, 0), False
    return pack(sign, seed_exponent, SEED_TABLE[mantissa >> 16] << 15), False


def newton_step(x, y):
    error = fma_value(x, y, ONE, 1)
    return fma_value(y, error, y, 0)


def recip(x):
    """Seed plus two Newton-Raphson steps on the FMA. Returns (y, flag)."""
    y, flag = recip_seed(x)
    y = newton_step(x, y)
    y = newton_step(x, y)
    return y, flag


# Converters
def int2fp(value):
    """Signed 32-bit integer to FP32, RNE. The converter's shift does not apply."""
    value = to_signed32(value)
    if value == 0:
        return 0
    result, overflow = round_exact(1 if value < 0 else 0, abs(value), 0)
    return result


def fp2int(x, shift=0):
    """FP32 times 2**shift to a signed 32-bit integer, RNE, saturating.

    NaN converts to 0 here. Returns (value, saturated).
    """
    sign, exponent, mantissa = fields(x)
    if exponent == 0:
        return 0, False
    if exponent == 255:
        if mantissa:
            return 0, True
        return (INT32_MIN if sign else INT32_MAX), True

    significand = (1 << 23) | mantissa
    scale = exponent - 150 + shift
    if scale >= 0:
        magnitude = significand << min(scale, 40)
    else:
        magnitude = significand >> -scale
        remainder = significand & ((1 << -scale) - 1)
        half = 1 << (-scale - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1

    value = -magnitude if sign else magnitude
    if value > INT32_MAX:
        return INT32_MAX, True
    if value < INT32_MIN:
        return INT32_MIN, True
    return value, False


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def to_unsigned32(value):
    return value & 0xFFFFFFFF
