"""Float64 reference of one filter cycle"""

import math
from dataclasses import dataclass, field

import numpy as np

STATES = 22
LANES = 12
SAMPLES_PER_EPOCH = 35000
MODIFIED = {0: 3, 1: 4, 2: 5, 6: 7}
MIN_NORMAL = 2.0**-126


@dataclass
class LaneSetup:
    slot_word: int = 7          # slot plus 7
    e: tuple = (1.0, 0.0, 0.0)
    range_rate: float = 0.0
    code_nominal: float = 0.0
    code_scale: float = 0.0
    carrier_nominal: float = 0.0
    carrier_scale: float = 0.0
    freq_gain: float = 0.0
    weight: float = 1.0
    prev_i: float = 0.0
    prev_q: float = 0.0
    prev_count: int = 0         # word 13
    spare: int = 0              # word 14
    entries: list = field(default_factory=lambda: [[256, 0.0, 0.0], [256, 0.0, 0.0]])


@dataclass
class FilterInputs:
    x: np.ndarray
    covariance: np.ndarray
    process_noise: np.ndarray
    initial_covariance: np.ndarray
    dt: float
    code_limit: float
    freq_limit: float
    code_gain: float
    steering_gain: float
    code_noise: float
    freq_noise: float
    pps_scale: float
    pps_base: float
    pps_epoch: int
    seq: int
    published: int
    init_request: int
    first: int
    lanes: list
    lane_enable: int
    n_lanes: int
    half: int
    epoch: int
    dumps: list                 # per lane: IE, QE, IP, QP, IL, QL, tag, status, code phase
    written: int                # record mask of the half


def reciprocal_flagged(value):
    # the seed flags zero, flushed, infinite and NaN operands
    return not math.isfinite(value) or abs(value) < MIN_NORMAL


def to_int32(value):
    """Round to nearest even and saturate, as the converter does."""
    if math.isnan(value):
        return 0
    if value >= 2.0**31:
        return 2**31 - 1
    if value <= -2.0**31:
        return -2**31
    return int(np.rint(value))


def filter_cycle(inputs):
    """Run steps 2 to 10 of the filter cycle.

    Returns the outputs and, for each, the sum of the magnitudes that it is
    formed from, which scales its tolerance in a comparison.
    """
    x = inputs.x.astype(np.float64).copy()
    covariance = inputs.covariance.astype(np.float64).copy()
    lanes = [LaneSetup(**vars(lane)) for lane in inputs.lanes]
    for lane in lanes:
        lane.entries = [list(entry) for entry in lane.entries]
    seq = inputs.seq
    published = inputs.published
    enabled = inputs.lane_enable & ((1 << inputs.n_lanes) - 1)
    written = inputs.written & ((1 << inputs.n_lanes) - 1)
    out = {"lanes": [{} for lane in range(LANES)], "transfers": [], "notes": []}

    # initialize
    initialized = bool(inputs.first or inputs.init_request)
    if initialized:
        covariance = np.diag(inputs.initial_covariance.astype(np.float64))
        for lane in lanes:
            lane.prev_count = 0
            lane.spare = 0
            lane.entries[0][0] = 256
            lane.entries[1][0] = 256
        seq = 0
        if inputs.first:
            published = 1
    out["initialized"] = initialized
    x_start = x.copy()
    half_written = 1 - published
    covariance_start = covariance.copy()

    def predicted_range(lane, state):
        e = lane.e
        return -e[0] * state[0] - e[1] * state[1] - e[2] * state[2] + state[6] + state[8 + lane.slot_word]

    def predicted_rate(lane, state):
        e = lane.e
        return lane.range_rate - e[0] * state[3] - e[1] * state[4] - e[2] * state[5] + state[7]

    # discriminators and residuals
    flags = [0] * LANES
    residual = [[0.0, 0.0] for lane in range(LANES)]
    residual_magnitude = [[0.0, 0.0] for lane in range(LANES)]
    for n in range(LANES):
        report = out["lanes"][n]
        if not (enabled >> n) & 1:
            continue
        if not (written >> n) & 1:
            continue
        ie, qe, ip, qp, il, ql, tag, status, code_phase = inputs.dumps[n]
        if (tag >> 16) & 0xFFFF != inputs.epoch:
            continue
        lane = lanes[n]
        count = (tag >> 8) & 0xFF
        rate_seq = tag & 0xFF
        ip, qp, ie, qe, il, ql = (float(value) for value in (ip, qp, ie, qe, il, ql))
        prompt_power = ip * ip + qp * qp
        power_early = ie * ie + qe * qe
        power_late = il * il + ql * ql
        total = power_early + power_late
        code_disc = None
        code_magnitude = 0.0
        if not reciprocal_flagged(total):
            code_disc = (power_early - power_late) / total
            code_magnitude = 1.0
        freq_disc = None
        freq_magnitude = 0.0
        if (lane.prev_count >> 8) & 1 and (lane.prev_count + 1) % 256 == count:
            # keep the operation order, since the sign of a zero dot product picks the sign
            cross = (lane.prev_i * qp + 0.0) - lane.prev_q * ip
            dot = (lane.prev_i * ip + 0.0) + lane.prev_q * qp
            negative = (math.copysign(1.0, cross) < 0) != (math.copysign(1.0, dot) < 0)
            signed_cross = -abs(cross) if negative else abs(cross)
            if not reciprocal_flagged(prompt_power):
                freq_disc = signed_cross / prompt_power
                freq_magnitude = (abs(lane.prev_i * qp) + abs(lane.prev_q * ip)) / prompt_power + abs(freq_disc)

        entry = lane.entries[rate_seq % 2]
        if entry[0] == rate_seq and code_disc is not None:
            e = lane.e
            if code_disc is not None:
                terms = [inputs.code_gain * code_disc, entry[1], e[0] * x[0], e[1] * x[1], e[2] * x[2],
                         -x[6], -x[8 + lane.slot_word]]
                residual[n][0] = sum(terms)
                residual_magnitude[n][0] = sum(abs(term) for term in terms) + abs(inputs.code_gain) * code_magnitude
                flags[n] |= 1
            if freq_disc is not None:
                terms = [lane.freq_gain * freq_disc, entry[2], -lane.range_rate, e[0] * x[3], e[1] * x[4],
                         e[2] * x[5], -x[7]]
                residual[n][1] = sum(terms)
                residual_magnitude[n][1] = sum(abs(term) for term in terms) + abs(lane.freq_gain) * freq_magnitude
                flags[n] |= 2

        lane.prev_i = ip
        lane.prev_q = qp
        lane.prev_count = count + 256
        report.update(matched=True, rc=residual[n][0], rf=residual[n][1],
                      rc_magnitude=residual_magnitude[n][0], rf_magnitude=residual_magnitude[n][1],
                      dc=code_disc if code_disc is not None else 0.0,
                      df=freq_disc if freq_disc is not None else 0.0,
                      prompt_power=prompt_power, tag=tag, status=status, code_phase=code_phase,
                      flags=flags[n])

    # scalar updates
    applied_code = 0
    applied_freq = 0
    gain_steps = np.zeros(STATES)
    updates = 0
    for n in range(LANES):
        lane = lanes[n]
        e = lane.e
        for kind in (0, 1):
            if not (flags[n] >> kind) & 1:
                continue
            row = np.zeros(STATES)
            if kind == 0:
                row[0:3] = [-e[0], -e[1], -e[2]]
                row[6] += 1.0
                row[8 + lane.slot_word] += 1.0
                limit = inputs.code_limit
                noise = inputs.code_noise
            else:
                row[3:6] = [-e[0], -e[1], -e[2]]
                row[7] += 1.0
                limit = inputs.freq_limit
                noise = inputs.freq_noise
            innovation = residual[n][kind] - row @ (x - x_start)
            innovation = min(max(innovation, -limit), limit)
            pht = covariance @ row
            variance = noise * lane.weight + row @ pht
            if reciprocal_flagged(variance):
                continue
            gain = pht / variance
            x = x + gain * innovation
            gain_steps += np.abs(gain * innovation)
            covariance = covariance - np.outer(gain, pht)
            updates += 1
            if kind == 0:
                applied_code |= 1 << n
            else:
                applied_freq |= 1 << n
    out["x_updated"] = x.copy()
    out["x_updated_magnitude"] = np.abs(x_start) + gain_steps
    out["applied_code"] = applied_code
    out["applied_freq"] = applied_freq
    out["lane_skip"] = ((1 << inputs.n_lanes) - 1) & ~applied_code
    out["updates"] = updates

    # propagation
    transition = np.eye(STATES)
    for row_index, column in MODIFIED.items():
        transition[row_index, column] = inputs.dt
    x = transition @ x
    covariance = transition @ covariance @ transition.T + np.diag(inputs.process_noise.astype(np.float64))
    out["x"] = x
    out["x_magnitude"] = np.abs(transition) @ out["x_updated_magnitude"]
    magnitude = out["x_magnitude"]
    out["covariance"] = covariance
    diagonal = np.sqrt(np.abs(np.diag(covariance_start))) + np.sqrt(np.abs(np.diag(covariance)))
    out["covariance_magnitude"] = np.outer(diagonal, diagonal)

    # PPS phase
    seq = (seq + 1) % 256
    value = inputs.pps_scale * x[6] + inputs.pps_base
    sample = to_int32(value)
    epoch = inputs.pps_epoch
    if sample < 0:
        sample += SAMPLES_PER_EPOCH
        epoch -= 1
    elif sample >= SAMPLES_PER_EPOCH:
        sample -= SAMPLES_PER_EPOCH
        epoch += 1
    sample = min(max(sample, 0), SAMPLES_PER_EPOCH - 1)
    if epoch < 0:
        epoch += 1000
    elif epoch >= 1000:
        epoch -= 1000
    out["pps"] = (epoch << 16) | sample
    out["pps_magnitude"] = abs(inputs.pps_scale) * magnitude[6] + abs(inputs.pps_base)
    out["transfers"].append((14, seq, out["pps"], 0))

    # rates
    for n in range(LANES):
        if not (enabled >> n) & 1:
            continue
        lane = lanes[n]
        rate = predicted_rate(lane, x)
        range_now = predicted_range(lane, x)
        previous = lane.entries[(seq - 1) % 2]
        reference = previous[1] if previous[0] == (seq - 1) % 256 else range_now
        e = lane.e
        q = 8 + lane.slot_word
        rate_magnitude = abs(lane.range_rate) + sum(abs(e[k]) * magnitude[3 + k] for k in range(3)) + magnitude[7]
        range_magnitude = magnitude[6] + sum(abs(e[k]) * magnitude[k] for k in range(3)) + magnitude[q]
        reference_magnitude = abs(reference) if previous[0] == (seq - 1) % 256 else range_magnitude
        steer_magnitude = abs(inputs.steering_gain) * (range_magnitude + reference_magnitude) + rate_magnitude
        steer = inputs.steering_gain * (range_now - reference) + rate
        range_end = reference + inputs.dt * steer
        code_value = lane.code_scale * steer + lane.code_nominal
        carrier_value = lane.carrier_scale * rate + lane.carrier_nominal
        code = to_int32(code_value)
        carrier = to_int32(carrier_value)
        lane.entries[seq % 2] = [seq, range_end, rate]
        out["lanes"][n].update(code=code, carrier=carrier,
                               code_magnitude=abs(lane.code_scale) * steer_magnitude + abs(lane.code_nominal),
                               carrier_magnitude=abs(lane.carrier_scale) * rate_magnitude + abs(lane.carrier_nominal),
                               range_end=range_end, rate=rate, rate_magnitude=rate_magnitude,
                               range_end_magnitude=reference_magnitude + abs(inputs.dt) * steer_magnitude)
        out["transfers"].append((n, seq, code & 0xFFFFFFFF, carrier & 0xFFFFFFFF))

    out["epoch"] = inputs.epoch
    out["enabled"] = enabled
    out["seq"] = seq
    out["half_written"] = half_written
    out["published"] = half_written
    out["lanes_after"] = lanes
    return out
