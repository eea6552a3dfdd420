"""Synthetic GLONASS front-end stream"""

import math
from dataclasses import dataclass

import numpy as np

from vtl_lane import CODE, CHIPS

SAMPLE_RATE = 35e6
CHIP_RATE = 511e3

# Carrier frequencies of slot k and the front end's intermediate frequencies
L1_BASE = 1602.0e6
L1_STEP = 0.5625e6
L2_BASE = 1246.0e6
L2_STEP = 0.4375e6
L1_IF_CENTRE = 4.0e6
L2_IF_CENTRE = 4.0e6

# Two-bit quantizer threshold in noise standard deviations
THRESHOLD = 1.0


@dataclass
class Satellite:
    slot: int                 # FDMA slot, -7 to +6
    doppler_l1: float         # Hz at L1
    cn0_db: float             # dB-Hz, per band
    code_offset: float = 0.0  # chips at sample 0
    phase_l1: float = 0.0     # rad at sample 0
    phase_l2: float = 0.0
    on_l2: bool = True


def carrier_frequency(slot, band):
    if band == 0:
        return L1_BASE + slot * L1_STEP
    return L2_BASE + slot * L2_STEP


def intermediate_frequency(satellite, band):
    """IF of the satellite's carrier, Doppler included."""
    ratio = carrier_frequency(satellite.slot, band) / carrier_frequency(satellite.slot, 0)
    doppler = satellite.doppler_l1 * ratio
    if band == 0:
        return L1_IF_CENTRE + satellite.slot * L1_STEP + doppler
    return L2_IF_CENTRE + satellite.slot * L2_STEP + doppler


def chip_rate(satellite):
    return CHIP_RATE * (1.0 + satellite.doppler_l1 / carrier_frequency(satellite.slot, 0))


def code_rate_word(satellite):
    """Code NCO rate that follows the satellite: two half-chips per chip."""
    return int(round(2.0 * chip_rate(satellite) / SAMPLE_RATE * 2**32))


def carrier_rate_word(satellite, band):
    return int(round(intermediate_frequency(satellite, band) / SAMPLE_RATE * 2**32)) & 0xFFFFFFFF


def quantize(values):
    """Two-bit sign and magnitude: bit 1 sign (1 negative), bit 0 magnitude (1 = 3)."""
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) > THRESHOLD).astype(np.uint8)
    return (sign << 1) | magnitude


def stream(satellites, start, count, seed):
    """Samples start .. start + count - 1, one byte each.

    The byte packs l1_i, l1_q, l2_i and l2_q, two bits each from bit 0 up.
    Noise has unit variance per component, so a satellite of C/N0 c has an
    amplitude of sqrt(2 c / fs).
    """
    time = (start + np.arange(count, dtype=np.float64)) / SAMPLE_RATE
    code = np.array([1.0 - 2.0 * chip for chip in CODE])
    noise = np.random.RandomState(seed + start)
    samples = np.zeros(count, dtype=np.uint8)

    for band in (0, 1):
        signal = np.zeros(count, dtype=np.complex128)
        for satellite in satellites:
            if band == 1 and not satellite.on_l2:
                continue
            amplitude = math.sqrt(2.0 * 10.0 ** (satellite.cn0_db / 10.0) / SAMPLE_RATE)
            chips = np.floor(satellite.code_offset + time * chip_rate(satellite)).astype(np.int64) % CHIPS
            phase = satellite.phase_l1 if band == 0 else satellite.phase_l2
            angle = 2.0 * math.pi * intermediate_frequency(satellite, band) * time + phase
            signal += amplitude * code[chips] * np.exp(1j * angle)
        in_phase = signal.real + noise.standard_normal(count)
        quadrature = signal.imag + noise.standard_normal(count)
        samples |= quantize(in_phase) << (4 * band)
        samples |= quantize(quadrature) << (4 * band + 2)
    return samples
