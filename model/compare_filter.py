#!/usr/bin/env python3
"""Filter microprogram on the instruction-set model against the float64 reference"""

import argparse
import math
import os
import random
import sys

import numpy as np

import vtl_fp as fp
import vtl_iss as iss_model
import vtl_kalman as kalman
from vtl_iss import CHAN, DUMP, FILT, MEAS, STATES

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
UNIT_ROUNDOFF = 2.0**-24
LIGHT = 299792458.0
CODE_NOMINAL = 125413045.0

# Tolerance factors k of k * u * M, where M is the sum of the magnitudes that a
# quantity is formed from: twice the number of dependent roundings, 2 for the
# prompt power and 14 for a residual (8 in its discriminator and 6 terms,
# rounded up to 16). The state, the covariance and everything computed from
# them take 32 for each scalar update and two more for the propagation.
FACTOR_POWER = 4
FACTOR_RESIDUAL = 32
FACTOR_UPDATE = 32


def word(value):
    return fp.bits_of(value)


def value(bits):
    return fp.float_of(bits)


class Case:
    def __init__(self, name, seed, cycles=4, n_lanes=10, enable=None):
        self.name = name
        self.rng = random.Random(seed)
        self.old_words = random.Random(seed + 1000)
        self.cycles = cycles
        self.n_lanes = n_lanes
        self.enable = (1 << n_lanes) - 1 if enable is None else enable
        self.p0 = [100.0] * 3 + [1.0] * 3 + [100.0, 1.0] + [25.0] * 14
        self.q = [1e-4] * 3 + [1e-3] * 3 + [1e-2, 1e-2] + [1e-6] * 14
        self.code_noise = 25.0
        self.freq_noise = 0.25
        self.dump_kind = ["nominal"] * 12
        self.stale = set()
        self.unwritten = set()


# Host setup of the memories
def host_setup(sequencer, case):
    rng = case.rng
    filt = sequencer.filt
    chan = sequencer.chan
    for i in range(STATES):
        filt[i] = word(rng.uniform(-2.0, 2.0))
        filt[64 + i] = word(case.q[i])
        filt[96 + i] = word(case.p0[i])
    for index, number in [(192, 0.001), (193, 50.0), (194, 5.0), (195, 293.0), (196, 10.0),
                          (197, case.code_noise), (198, case.freq_noise), (200, 35e6 / LIGHT), (201, 1000.0)]:
        filt[index] = word(number)
    filt[202] = 999
    filt[255] = 1

    for lane in range(12):
        base = 21 * lane
        slot = rng.randint(-7, 6)
        azimuth = rng.uniform(0.0, 2.0 * math.pi)
        elevation = rng.uniform(0.1, 1.4)
        e = (math.cos(elevation) * math.cos(azimuth), math.cos(elevation) * math.sin(azimuth), math.sin(elevation))
        carrier = 1602e6 + 0.5625e6 * slot
        chan[base + 0] = slot + 7
        for offset, number in enumerate(e):
            chan[base + 1 + offset] = word(number)
        chan[base + 4] = word(rng.uniform(-700.0, 700.0))
        chan[base + 5] = word(CODE_NOMINAL)
        chan[base + 6] = word(-CODE_NOMINAL / LIGHT)
        chan[base + 7] = word((4.0e6 + 0.5625e6 * slot) / 35e6 * 2**32)
        chan[base + 8] = word(-carrier / LIGHT / 35e6 * 2**32)
        chan[base + 9] = word(LIGHT / carrier / (2.0 * math.pi * 0.001))
        chan[base + 10] = word(1.0)

        # leave stale lane state for the initialization to clear
        for offset in range(11, 21):
            chan[base + offset] = rng.getrandbits(32)
    sequencer.lane_enable = case.enable


# Dump half of one epoch
def write_dumps(sequencer, case, cycle, epoch, sent):
    rng = case.rng
    half = epoch & 1
    rate_seq = sent.get(cycle - 2, 0)
    for lane in range(12):
        base = 128 * half + 10 * lane
        kind = case.dump_kind[lane]
        amplitude = 8000.0
        phase = 0.3 * lane + 0.05 * cycle * (1 + lane % 3)
        offset = rng.uniform(-0.05, 0.05)
        if kind == "nominal":
            values = [amplitude * (0.5 + offset) * math.cos(phase), amplitude * (0.5 + offset) * math.sin(phase),
                      amplitude * math.cos(phase), amplitude * math.sin(phase),
                      amplitude * (0.5 - offset) * math.cos(phase), amplitude * (0.5 - offset) * math.sin(phase)]
        elif kind == "zero":
            values = [0.0] * 6
        elif kind == "tiny":
            values = [rng.choice([-1, 0, 1]) for index in range(6)]
        elif kind == "noise":
            values = [rng.gauss(0.0, 600.0) for index in range(6)]
        elif kind == "zero early late":
            values = [0.0, 0.0, amplitude * math.cos(phase), amplitude * math.sin(phase), 0.0, 0.0]
        else:
            raise ValueError(kind)
        tag_epoch = (epoch - 1) & 0xFFFF if lane in case.stale else epoch
        tag = (tag_epoch << 16) | ((cycle & 0xFF) << 8) | rate_seq
        for index, number in enumerate(values):
            sequencer.dump[base + index] = int(round(number)) & 0xFFFFFFFF
        sequencer.dump[base + 6] = tag
        sequencer.dump[base + 7] = (rng.getrandbits(1) << 31) | (1 << 30) | rng.randrange(35000)
        sequencer.dump[base + 8] = rng.randrange(1 << 27)
        sequencer.dump[base + 9] = rng.getrandbits(32)
    written = 0xFFF & ~sum(1 << lane for lane in case.unwritten)
    return half, written


# Reference inputs from the memories as they stand
def snapshot(sequencer, half, epoch, written):
    filt = sequencer.filt
    chan = sequencer.chan
    lanes = []
    for lane in range(12):
        base = 21 * lane
        lanes.append(kalman.LaneSetup(
            slot_word=chan[base], e=tuple(value(chan[base + k]) for k in (1, 2, 3)),
            range_rate=value(chan[base + 4]), code_nominal=value(chan[base + 5]),
            code_scale=value(chan[base + 6]), carrier_nominal=value(chan[base + 7]),
            carrier_scale=value(chan[base + 8]), freq_gain=value(chan[base + 9]),
            weight=value(chan[base + 10]), prev_i=value(chan[base + 11]), prev_q=value(chan[base + 12]),
            prev_count=chan[base + 13], spare=chan[base + 14],
            entries=[[chan[base + 15], value(chan[base + 16]), value(chan[base + 17])],
                     [chan[base + 18], value(chan[base + 19]), value(chan[base + 20])]]))
    dumps = []
    for lane in range(12):
        base = 128 * half + 10 * lane
        dumps.append([fp.to_signed32(sequencer.dump[base + k]) for k in range(6)]
                     + [sequencer.dump[base + k] for k in (6, 7, 8)])
    covariance = np.array([[value(bits) for bits in row] for row in sequencer.covariance()])
    return kalman.FilterInputs(
        x=np.array([value(filt[i]) for i in range(STATES)]), covariance=covariance,
        process_noise=np.array([value(filt[64 + i]) for i in range(STATES)]),
        initial_covariance=np.array([value(filt[96 + i]) for i in range(STATES)]),
        dt=value(filt[192]), code_limit=value(filt[193]), freq_limit=value(filt[194]),
        code_gain=value(filt[195]), steering_gain=value(filt[196]), code_noise=value(filt[197]),
        freq_noise=value(filt[198]), pps_scale=value(filt[200]), pps_base=value(filt[201]),
        pps_epoch=filt[202], seq=filt[208], published=filt[209], init_request=filt[255],
        first=sequencer.first, lanes=lanes, lane_enable=sequencer.lane_enable,
        n_lanes=sequencer.n_lanes, half=half, epoch=epoch, dumps=dumps, written=written)


class Comparison:
    def __init__(self):
        self.checked = 0
        self.misses = []
        self.worst = {}

    def exact(self, where, item, got, expected):
        self.checked += 1
        if got != expected:
            self.misses.append((where, item, got, expected, "exact"))

    def close(self, where, item, got, expected, scale, factor):
        self.checked += 1
        tolerance = factor * UNIT_ROUNDOFF * scale + 1e-30
        error = abs(got - expected)
        ratio = error / tolerance if math.isfinite(error) else math.inf
        group = item.split("[")[0]
        self.worst[group] = max(self.worst.get(group, 0.0), ratio)
        if not ratio <= 1.0:
            self.misses.append((where, item, got, expected, f"tolerance {tolerance:.3g}"))

    def integer(self, where, item, got, expected, scale, factor):
        self.checked += 1
        tolerance = factor * UNIT_ROUNDOFF * scale + 1.0
        group = item.split("[")[0]
        ratio = abs(got - expected) / tolerance
        self.worst[group] = max(self.worst.get(group, 0.0), ratio)
        if ratio > 1.0:
            self.misses.append((where, item, got, expected, f"tolerance {tolerance:.3g}"))


def compare_cycle(comparison, where, sequencer, reference, transfers):
    filt = sequencer.filt
    chan = sequencer.chan
    meas = sequencer.meas
    half = reference["half_written"]
    base = 128 * half
    factor = FACTOR_UPDATE * (reference["updates"] + 2)

    # discrete outcomes
    comparison.exact(where, "measurement epoch", meas[base], reference["epoch"])
    comparison.exact(where, "update mask", meas[base + 1],
                     (reference["applied_freq"] << 16) | reference["applied_code"])
    comparison.exact(where, "lane_skip", sequencer.lane_skip, reference["lane_skip"])
    comparison.exact(where, "published half", sequencer.meas_pub_half, reference["published"])
    comparison.exact(where, "word 209", filt[209], reference["published"])
    comparison.exact(where, "word 208", filt[208], reference["seq"])
    comparison.exact(where, "transfer order", [(index, seq) for index, seq, first, second in transfers],
                     [(index, seq) for index, seq, first, second in reference["transfers"]])

    # words that the cycle clears, whatever the half held before
    for offset in range(24, 32):
        comparison.exact(where, f"spare word[{offset}]", meas[base + offset], 0)

    # per-lane words
    for n in range(12):
        lane_ref = reference["lanes"][n]
        lane_after = reference["lanes_after"][n]
        cb = 21 * n
        comparison.exact(where, f"flags[{n}]", filt[160 + n], lane_ref.get("flags", 0))
        comparison.exact(where, f"previous count[{n}]", chan[cb + 13], lane_after.prev_count)
        comparison.exact(where, f"reserved word[{n}]", chan[cb + 14], lane_after.spare)
        comparison.exact(where, f"previous prompt[{n}]", (value(chan[cb + 11]), value(chan[cb + 12])),
                         (lane_after.prev_i, lane_after.prev_q))
        comparison.exact(where, f"entry numbers[{n}]", (chan[cb + 15], chan[cb + 18]),
                         (lane_after.entries[0][0], lane_after.entries[1][0]))
        for entry in (0, 1):
            if lane_after.entries[entry][0] == reference["seq"]:
                comparison.close(where, f"range end[{n}]", value(chan[cb + 16 + 3 * entry]),
                                 lane_after.entries[entry][1], lane_ref["range_end_magnitude"], factor)
                comparison.close(where, f"range rate[{n}]", value(chan[cb + 17 + 3 * entry]),
                                 lane_after.entries[entry][2], lane_ref["rate_magnitude"], factor)
        mb = base + 32 + 8 * n
        if not (reference["enabled"] >> n) & 1:
            comparison.exact(where, f"disabled lane words[{n}]", meas[mb:mb + 8], [0] * 8)
        elif not lane_ref.get("matched"):
            comparison.exact(where, f"unmatched lane words[{n}]", meas[mb:mb + 5] + [meas[mb + 7]], [0] * 6)
        if lane_ref.get("matched"):
            comparison.close(where, f"code residual[{n}]", value(meas[mb]), lane_ref["rc"],
                             lane_ref["rc_magnitude"], FACTOR_RESIDUAL)
            comparison.close(where, f"frequency residual[{n}]", value(meas[mb + 1]), lane_ref["rf"],
                             lane_ref["rf_magnitude"], FACTOR_RESIDUAL)
            comparison.close(where, f"prompt power[{n}]", value(meas[mb + 2]), lane_ref["prompt_power"],
                             lane_ref["prompt_power"], FACTOR_POWER)
            comparison.exact(where, f"dump status[{n}]", meas[mb + 3], lane_ref["status"])
            comparison.exact(where, f"dump code phase[{n}]", meas[mb + 4], lane_ref["code_phase"])
            comparison.exact(where, f"dump tag[{n}]", meas[mb + 7], lane_ref["tag"])
        if "code" in lane_ref:
            comparison.integer(where, f"code rate word[{n}]", fp.to_signed32(meas[mb + 5]), lane_ref["code"],
                               lane_ref["code_magnitude"], factor)
            comparison.integer(where, f"carrier rate word[{n}]", fp.to_signed32(meas[mb + 6]),
                               lane_ref["carrier"], lane_ref["carrier_magnitude"], factor)

    # rate and PPS words sent
    sent = {(index, seq): (first, second) for index, seq, first, second in transfers}
    for index, seq, first, second in reference["transfers"]:
        if (index, seq) not in sent:
            continue
        got_first, got_second = sent[(index, seq)]
        if index == 14:
            comparison.exact(where, "PPS epoch", got_first >> 16, first >> 16)
            comparison.integer(where, "PPS sample", got_first & 0xFFFF, first & 0xFFFF,
                               reference["pps_magnitude"], factor)
            comparison.exact(where, "PPS word1", got_second, 0)
        else:
            lane_ref = reference["lanes"][index]
            comparison.integer(where, f"sent code rate[{index}]", fp.to_signed32(got_first),
                               fp.to_signed32(first), lane_ref["code_magnitude"], factor)
            comparison.integer(where, f"sent carrier rate[{index}]", fp.to_signed32(got_second),
                               fp.to_signed32(second), lane_ref["carrier_magnitude"], factor)

    # state after the updates, state after propagation, covariance
    for i in range(STATES):
        comparison.close(where, f"updated state[{i}]", value(meas[base + 2 + i]), reference["x_updated"][i],
                         reference["x_updated_magnitude"][i], factor)
        comparison.close(where, f"state[{i}]", value(filt[i]), reference["x"][i], reference["x_magnitude"][i],
                         factor)
    covariance = sequencer.covariance()
    for i in range(STATES):
        for j in range(i, STATES):
            comparison.close(where, f"covariance[{i},{j}]", value(covariance[i][j]),
                             reference["covariance"][i, j], reference["covariance_magnitude"][i, j], factor)


def build_cases():
    cases = []
    cases.append(Case("nominal", 1))

    case = Case("zero dumps", 2)
    case.dump_kind = ["zero"] * 12
    cases.append(case)

    case = Case("tiny dumps", 3)
    case.dump_kind = ["tiny"] * 12
    cases.append(case)

    case = Case("noise-only dumps", 4)
    case.dump_kind = ["noise"] * 12
    cases.append(case)

    case = Case("zero early-plus-late power", 5)
    case.dump_kind = ["zero early late"] + ["nominal"] * 11
    cases.append(case)

    case = Case("reciprocal of zero", 6)
    case.p0 = [0.0] * STATES
    case.q = [0.0] * STATES
    case.code_noise = 0.0
    case.freq_noise = 0.0
    cases.append(case)

    cases.append(Case("twelve lanes", 8, n_lanes=12))

    case = Case("twelve lanes, one disabled, one stale", 7, n_lanes=12, enable=0xFFF & ~(1 << 4))
    case.stale = {9}
    cases.append(case)

    # records whose tag matches but that were not written in the closing epoch
    case = Case("twelve lanes, two records not written", 9, n_lanes=12)
    case.unwritten = {0, 6}
    cases.append(case)

    case = Case("eight lanes, all twelve enable bits set", 10, n_lanes=8, enable=0xFFF)
    case.unwritten = {3, 9}
    cases.append(case)
    return cases


def run_case(case, rom, comparison):
    sequencer = iss_model.Sequencer(rom, case.n_lanes)
    host_setup(sequencer, case)
    if sequencer.run() != 0 or sequencer.pc != 0:
        print(f"  {case.name}: the program did not start by waiting, pc {sequencer.pc:#05x}")
    sent = {}
    epoch = 0x0100
    for cycle in range(1, case.cycles + 1):
        half, written = write_dumps(sequencer, case, cycle, epoch, sent)
        reference = kalman.filter_cycle(snapshot(sequencer, half, epoch, written))
        sequencer.events.append((half, epoch, written))

        # fill the measurements with old words, which the cycle must replace in its half
        sequencer.meas = [case.old_words.getrandbits(32) for word in range(256)]
        sequencer.transfers = []
        start = sequencer.cycles
        misses_before = len(comparison.misses)
        executed = sequencer.run()
        sent[cycle] = sequencer.filt[208]
        compare_cycle(comparison, f"{case.name}, cycle {cycle}", sequencer, reference, sequencer.transfers)
        misses = len(comparison.misses) - misses_before
        print(f"  {case.name}, cycle {cycle}: {executed} instructions, {sequencer.cycles - start} cycles "
              f"(FILT_CYCLES {sequencer.filter_cycles}), {reference['updates']} updates, "
              f"lane_skip {sequencer.lane_skip:03x}, {misses} differences")
        epoch += 1
    return sequencer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rom", default=os.path.join(ROOT, "tests", "cases", "filter_rom.hex"))
    parser.add_argument("--show", type=int, default=40, help="differences to print")
    args = parser.parse_args()

    rom = iss_model.load_image(args.rom)
    print(f"running the microprogram image {os.path.relpath(args.rom, ROOT)} ({len(rom)} words)")
    comparison = Comparison()
    notes = []
    for case in build_cases():
        sequencer = run_case(case, rom, comparison)
        notes += [note for note in sequencer.notes if note not in notes]

    print("largest error against tolerance, by quantity:")
    for group, ratio in sorted(comparison.worst.items()):
        print(f"  {group}: {ratio:.3f}")
    for note in notes:
        print(f"note: {note}")
    groups = {}
    for where, item, got, expected, detail in comparison.misses:
        groups.setdefault(item.split("[")[0], []).append((where, item, got, expected, detail))
    for group, entries in groups.items():
        print(f"difference in {group}: {len(entries)} times")
        for where, item, got, expected, detail in entries[:max(1, args.show // max(1, len(groups)))]:
            print(f"  {where}: {item} model {got!r}, reference {expected!r} ({detail})")
    passed = comparison.checked - len(comparison.misses)
    print(f"{passed} passed, {len(comparison.misses)} failed")
    return 1 if comparison.misses else 0


if __name__ == "__main__":
    sys.exit(main())
