#!/usr/bin/env python3
"""Self-check of the lane and signal models"""

import math
import sys

import vtl_lane as lane_model
import vtl_signal as signal
from vtl_lane import EpochTimer, Lane
from vtl_signal import Satellite

passes = 0
failures = []


def check(name, condition, detail=""):
    global passes
    if condition:
        passes += 1
        print(f"ok   {name} {detail}")
    else:
        failures.append(name)
        print(f"FAIL {name} {detail}")


def check_code():
    print("ranging code")
    chips = [1] * 9
    while len(chips) < lane_model.CHIPS:
        k = len(chips) - 9
        chips.append(chips[k + 4] ^ chips[k])
    check("register output follows a(k+9) = a(k+4) xor a(k)", chips == lane_model.CODE)
    check("code has 256 ones", sum(lane_model.CODE) == 256)
    lfsr = 0x1FF
    for step in range(lane_model.CHIPS):
        lfsr = ((lfsr << 1) & 0x1FF) | (((lfsr >> 8) ^ (lfsr >> 4)) & 1)
    check("register period is 511", lfsr == 0x1FF)


def first_dump(satellites, code_rate, carrier_rate, band=0, seed=5):
    """Enable a lane at clock 0 and return its first record."""
    clocks = 36000
    samples = signal.stream(satellites, 0, clocks, seed)
    lane = Lane()
    lane.clock(0, rate=(code_rate, carrier_rate, 1), control=(1, band))
    timer = EpochTimer(1000, 0)
    for clock in range(1, clocks):
        tick, epoch, sample_count = timer.outputs()
        record = lane.clock(int(samples[clock]), tick, epoch, sample_count)
        if record is not None:
            return clock, [lane_model.sign_extend24(word) for word in record[:6]], record
        timer.advance()
    return None, None, None


def power(record, pair):
    return record[2 * pair] ** 2 + record[2 * pair + 1] ** 2


def check_correlation():
    print("correlation of the synthetic stream")
    for band in (0, 1):
        for lead in (0.0, 0.25, -0.25):
            target = Satellite(slot=2, doppler_l1=-1800.0, cn0_db=50.0, phase_l1=0.4, phase_l2=1.3)
            target.code_offset = -1 * signal.chip_rate(target) / signal.SAMPLE_RATE + lead
            others = [Satellite(slot=-4, doppler_l1=3000.0, cn0_db=50.0, code_offset=200.0)]
            clock, record, words = first_dump([target] + others, signal.code_rate_word(target),
                                              signal.carrier_rate_word(target, band), band)
            early, prompt, late = power(record, 0), power(record, 1), power(record, 2)
            detail = f"(band {band}, lead {lead:+.2f} chip: E {early}, P {prompt}, L {late})"
            if lead == 0.0:
                check("prompt peaks when aligned", prompt > 2 * max(early, late), detail)
                check("early and late balance when aligned", abs(early - late) < 0.25 * (early + late), detail)
            elif lead > 0:
                check("early leads a satellite ahead", early > late, detail)
            else:
                check("late leads a satellite behind", late > early, detail)

    # a wrong slot gives no peak
    target = Satellite(slot=2, doppler_l1=-1800.0, cn0_db=50.0)
    target.code_offset = -1 * signal.chip_rate(target) / signal.SAMPLE_RATE
    wrong = Satellite(slot=-3, doppler_l1=-1800.0, cn0_db=50.0)
    clock, record, words = first_dump([target], signal.code_rate_word(target), signal.carrier_rate_word(wrong, 0))
    aligned_clock, aligned, aligned_words = first_dump([target], signal.code_rate_word(target),
                                                       signal.carrier_rate_word(target, 0))
    check("wrong carrier gives no peak", power(record, 1) * 20 < power(aligned, 1),
          f"({power(record, 1)} against {power(aligned, 1)})")

    # the sample after the 1022nd carry, counting from the first sample at clock 1
    rate = signal.code_rate_word(target)
    expected = 1 + math.ceil(1022 * 2**32 / rate)
    check("first code epoch after 1022 carries", aligned_clock == expected, f"(clock {aligned_clock}, expected {expected})")
    check("first record carries count 1 and the enabled bit",
          (aligned_words[6] >> 8) & 0xFF == 1 and aligned_words[7] >> 30 == 1)
    check("code phase at the epoch is below the code rate", aligned_words[8] < rate)


def check_timer():
    print("epoch timer")
    timer = EpochTimer(34998, 7)
    seen = []
    for clock in range(4):
        seen.append(timer.outputs())
        timer.advance()
    check("tick at sample 0 with the new epoch", seen == [(False, 7, 34998), (False, 7, 34999), (True, 8, 0), (False, 8, 1)])
    timer = EpochTimer(0, 0)
    check("no tick in the first clock after reset", timer.outputs() == (False, 0, 0))


def main():
    check_code()
    check_correlation()
    check_timer()
    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
