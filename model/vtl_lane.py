"""Correlator lane and epoch timer"""

SAMPLES_PER_EPOCH = 35000
CODE_RATE_NOMINAL = 125413045
CODE_RATE_MIN = CODE_RATE_NOMINAL - (CODE_RATE_NOMINAL >> 4)
CODE_RATE_MAX = CODE_RATE_NOMINAL + (CODE_RATE_NOMINAL >> 4)
HALF_CHIPS = 1022
CHIPS = 511

COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1


def code_chips():
    """Chip k of the ranging code, as the 9-stage register puts it out."""
    lfsr = 0x1FF
    chips = []
    for index in range(CHIPS):
        chips.append((lfsr >> 8) & 1)
        lfsr = ((lfsr << 1) & 0x1FF) | (((lfsr >> 8) ^ (lfsr >> 4)) & 1)
    return chips


CODE = code_chips()

# Replica value of each half-chip: chip 0 -> +1, chip 1 -> -1
HALF_CHIP_VALUE = [1 - 2 * CODE[half >> 1] for half in range(HALF_CHIPS)]


def clamp_code_rate(rate):
    return min(CODE_RATE_MAX, max(CODE_RATE_MIN, rate))


def sample_value(bits):
    # bit 1 sign (1 negative), bit 0 magnitude (1 = 3)
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def sign_extend24(value):
    value &= MASK24
    return value - (1 << 24) if value >> 23 else value


class EpochTimer:
    """Sample and epoch counts as the lanes see them in each sample clock."""

    def __init__(self, sample_count=0, epoch_count=0):
        self.sample_count = sample_count
        self.epoch_count = epoch_count
        self.first = True

    def outputs(self):
        tick = self.sample_count == 0 and not self.first
        return tick, self.epoch_count, self.sample_count

    def advance(self):
        self.first = False
        if self.sample_count == SAMPLES_PER_EPOCH - 1:
            self.sample_count = 0
            self.epoch_count = (self.epoch_count + 1) & 0xFFFF
        else:
            self.sample_count += 1


class Lane:
    """One correlator lane, stepped once per sample clock."""

    def __init__(self):
        self.enable = 0
        self.band_pending = 0
        self.band_active = 0
        self.first_sample = False
        self.applied = {"code epoch": 0, "first sample": 0, "tick": 0}
        self.reset_datapath()

    def reset_datapath(self):
        self.carr_phase = 0
        self.code_phase = 0
        self.half_chip = 0
        self.epoch_next = False
        self.integrators = [0] * 6
        self.holding = [0] * 6
        self.code_epoch_count = 0
        self.epoch_seen = False
        self.code_rate_active = CODE_RATE_NOMINAL
        self.code_rate_pending = CODE_RATE_NOMINAL
        self.carr_rate_active = 0
        self.carr_rate_pending = 0
        self.seq_active = 0
        self.seq_pending = 0

    @staticmethod
    def stored_code_rate(rate):
        # only bits 25:0 are kept, the clamped range being [2^26, 2^27)
        return (1 << 26) | (rate & 0x3FFFFFF)

    def clock(self, sample_bits, tick=False, filter_epoch=0, sample_in_epoch=0,
              control=None, rate=None, lane_reset=False):
        """Run one sample clock.

        sample_bits packs l1_i, l1_q, l2_i, l2_q two bits each from bit 0 up.
        control is (enable, band) when a lane-control transfer is delivered in
        this clock, rate is (code, carrier, seq) for a lane-rate transfer.
        lane_reset holds the datapath and the pending rates in reset through
        the clock. Nothing is applied in such a clock, so a tick in it counts
        as no tick. Enable and both band registers take only the chip reset, so
        the lane comes out of a lane reset on the band it worked on.
        Returns the dump record (ten words) when this clock is a code epoch of
        an enabled lane, else None.
        """
        record = None
        if lane_reset:
            self.reset_datapath()
            rate = None
        elif self.enable:
            record = self.process(sample_bits, tick, filter_epoch, sample_in_epoch)

        # transfers delivered in this clock land at its end
        if rate is not None:
            code, carrier, seq = rate
            self.code_rate_pending = self.stored_code_rate(code)
            self.carr_rate_pending = carrier & MASK32
            self.seq_pending = seq & 0xFF
        self.first_sample = False
        if control is not None:
            enable, band = control
            self.first_sample = bool(enable) and not self.enable
            self.enable = int(bool(enable))
            self.band_pending = int(bool(band))
        return record

    def process(self, sample_bits, tick, filter_epoch, sample_in_epoch):
        # mix the selected band
        index = self.carr_phase >> 29
        cosine = COSINE[index]
        sine = SINE[index]
        shift = 4 if self.band_active else 0
        value_i = sample_value(sample_bits >> shift)
        value_q = sample_value(sample_bits >> (shift + 2))
        mixed_i = value_i * cosine + value_q * sine
        mixed_q = value_q * cosine - value_i * sine

        # replicas
        prompt = HALF_CHIP_VALUE[self.half_chip]
        early = HALF_CHIP_VALUE[(self.half_chip + 1) % HALF_CHIPS]
        late = HALF_CHIP_VALUE[(self.half_chip + HALF_CHIPS - 1) % HALF_CHIPS]
        products = [mixed_i * early, mixed_q * early, mixed_i * prompt,
                    mixed_q * prompt, mixed_i * late, mixed_q * late]

        # integrate, or dump at the code epoch
        code_epoch = self.epoch_next
        record = None
        if code_epoch:
            self.holding = list(self.integrators)
            self.integrators = [product & MASK24 for product in products]
            self.code_epoch_count = (self.code_epoch_count + 1) & 0xFF
            tag = (filter_epoch << 16) | (self.code_epoch_count << 8) | self.seq_active
            status = (self.band_active << 31) | (1 << 30) | sample_in_epoch
            record = [sign_extend24(value) & MASK32 for value in self.holding]
            record += [tag, status, self.code_phase, self.carr_phase]
        elif self.first_sample:
            self.integrators = [product & MASK24 for product in products]
        else:
            self.integrators = [(value + product) & MASK24
                                for value, product in zip(self.integrators, products)]

        # advance the NCOs
        self.carr_phase = (self.carr_phase + self.carr_rate_active) & MASK32
        code_sum = self.code_phase + self.code_rate_active
        self.code_phase = code_sum & MASK32
        self.epoch_next = False
        if code_sum >> 32:
            self.half_chip += 1
            if self.half_chip == HALF_CHIPS:
                self.half_chip = 0
                self.epoch_next = True

        # apply pending rates, used from the next sample on
        apply = code_epoch or self.first_sample or (tick and not self.epoch_seen)
        if code_epoch:
            self.epoch_seen = True
        elif tick or self.first_sample:
            self.epoch_seen = False
        if code_epoch:
            self.applied["code epoch"] += 1
        elif self.first_sample:
            self.applied["first sample"] += 1
        elif apply:
            self.applied["tick"] += 1
        if apply:
            self.code_rate_active = self.code_rate_pending
            self.carr_rate_active = self.carr_rate_pending
            self.seq_active = self.seq_pending
            self.band_active = self.band_pending
        return record
