"""Filter sequencer instruction-set model"""

import vtl_fp as fp

ONE = fp.ONE
STATES = 22
ROM_WORDS = 1024

# Register addresses and chip identifiers of the two revisions
REG_ID = 0x00
REG_STATUS = 0x02
REG_MEAS_PUB = 0x05
REG_FILT_CYCLES = 0x06
REG_LANE_SKIP = 0x07
CHIP_ID = {"A": 0x564C5401, "B": 0x564C5402}

# Memory selectors
CHAN = 0
FILT = 1
MEAS = 2
DUMP = 3

# Rows of F that carry dt, and the column of A in each
MODIFIED = {0: 3, 1: 4, 2: 5, 6: 7}

# Core cycles from the acceptance of a rate transfer to xfer_done: two
# sample-clock synchronizer stages, the delivery clock and two core stages.
# An assumption of this model, the figure that the sequencer's own cycle
# estimate takes.
XFER_ROUND_TRIP = 18

# Cycles of each opcode; a taken branch adds one, a vector operation of N
# elements takes 12 + (N - 1), and VXUPD 12 + 2(N - 1)
CYCLES = {
    0x00: 2, 0x01: 8, 0x02: 8, 0x03: 3, 0x04: 4, 0x05: 4, 0x06: 2, 0x07: 2, 0x08: 2,
    0x10: 2, 0x11: 2, 0x12: 2, 0x13: 2, 0x14: 2, 0x15: 2, 0x18: 2, 0x19: 2, 0x1A: 2,
    0x1B: 2, 0x1C: 2, 0x20: 4, 0x21: 2, 0x28: 2, 0x29: 2, 0x2A: 2, 0x2B: 2, 0x2C: 2,
    0x2D: 2, 0x2E: 2, 0x2F: 2, 0x30: 2, 0x31: 2, 0x32: 2, 0x33: 3, 0x34: 3, 0x35: 3,
    0x36: 12 + 252, 0x37: 12 + 21, 0x38: 12 + 21, 0x39: 12 + 2 * 21, 0x3A: 12 + 252,
    0x3B: 12 + 252, 0x3C: 12 + 483, 0x3D: 12 + 252, 0x3E: 12 + 21,
}

# Fields that each opcode uses, for the rule that unused fields are zero
R_FIELDS = {
    0x00: (), 0x01: ("rd", "ra", "rb", "rc"), 0x02: ("rd", "ra", "rb", "rc"), 0x03: ("rd", "ra"),
    0x04: ("rd", "ra"), 0x06: ("rd", "ra", "rb", "fn"), 0x07: ("rd", "ra", "rb"),
    0x08: ("rd", "ra", "rb"), 0x10: ("rd", "ra", "rb"), 0x11: ("rd", "ra", "rb"),
    0x12: ("rd", "ra", "rb"), 0x13: ("rd", "ra", "rb"), 0x14: ("rd", "ra", "rb"),
    0x15: ("rd", "ra", "rb"), 0x30: (), 0x33: ("rd", "ra", "rb", "rc"), 0x34: ("rd", "ra"),
    0x35: ("ra", "rb"), 0x36: (), 0x37: ("ra", "rb", "fn"), 0x38: ("ra",), 0x39: ("ra",),
    0x3A: (), 0x3B: (), 0x3C: ("ra",), 0x3D: ("ra",), 0x3E: (),
}
I_FIELDS = {
    0x05: ("rd", "ra", "imm8"), 0x18: ("rd", "ra", "imm"), 0x19: ("rd", "ra", "imm"),
    0x1A: ("rd", "ra", "imm"), 0x1B: ("rd", "imm"), 0x1C: ("rd", "ra", "imm10"),
    0x31: ("rd", "imm4"), 0x32: ("ra", "imm4"),
}
B_FIELDS = {
    0x28: ("target",), 0x29: ("ra", "rb", "target"), 0x2A: ("ra", "rb", "target"),
    0x2B: ("ra", "rb", "target"), 0x2C: ("target",), 0x2D: ("target",),
    0x2E: ("rd", "target"), 0x2F: ("ra",),
}


def tri(i, j):
    if i > j:
        i, j = j, i
    return i * (45 - i) // 2 + j - i


def sext16(value):
    return value - 0x10000 if value & 0x8000 else value


def key(value):
    return (~value & 0xFFFFFFFF) if value >> 31 else (value | 0x80000000)


def fma(a, b, c):
    return fp.fma(a, b, c, 0)[0]


def fms(a, b, c):
    return fp.fma(a, b, c, 1)[0]


def passthrough(value):
    return fma(0, 0, value)


class IssError(Exception):
    pass


class EventInput:
    """Half-ready input that offers each appended event to the sequencer."""

    def __init__(self, sequencer):
        self.sequencer = sequencer

    def append(self, event):
        self.sequencer.half_ready(*event)

    def __len__(self):
        return 0 if self.sequencer.taken is None else 1


class Sequencer:
    """Runs the microprogram image one instruction at a time."""

    def __init__(self, rom, n_lanes=10, revision="A", filt_run=1):
        if revision not in CHIP_ID:
            raise IssError(f"revision {revision!r} is not one of {', '.join(CHIP_ID)}")
        self.revision = revision
        self.rom = list(rom) + [0] * (ROM_WORDS - len(rom))
        self.n_lanes = n_lanes
        self.pc = 0
        self.regs = [0] * 32
        self.flag = 0
        self.first = 1
        self.half = 0
        self.epoch = 0
        self.written = 0
        self.chan = [0] * 256
        self.filt = [0] * 256
        self.meas = [0] * 256
        self.dump = [0] * 256
        self.cov = [[0] * 256, [0] * 256]
        self.fpm = [[0] * 256, [0] * 256]
        self.pht = [0] * STATES
        self.cur = 0
        self.lane_enable = 0

        # FILT_RUN starts set, as after the host setup; chip_reset() clears it
        self.filt_run = filt_run
        self.mbist_active = 0
        self.filter_reset_held = 0

        # Half-ready events: the one taken and not yet started, and those dropped
        self.taken = None
        self.dropped = []
        self.half_dropped = 0
        self.events = EventInput(self)
        self.transfers = []
        self.lane_skip = 0
        self.meas_pub_half = 0
        self.meas_pub_epoch = 0
        self.meas_pub_valid = 0
        self.filter_cycles = 0
        self.busy = 0
        self.last_epoch = 0
        self.cycles = 0
        self.cycle_start = 0
        self.notes = []
        self.opcode_count = {}
        self.trace = None

    # Half-ready event
    def half_ready(self, half, epoch, written):
        """Offer one event as the dump writer signals it; returns True when it is taken.

        busy rises when the event is taken, not at WAITH, so a second event
        that comes while the program is still on its way back to WAITH is
        dropped as well.
        """
        if self.filter_reset_held:
            self.dropped.append((half, epoch, written, "filter reset"))
            return False
        # Take an event only while idle, drop any other
        if self.busy or not self.filt_run or self.mbist_active:
            running = self.busy and self.filt_run and not self.mbist_active
            if running and self.revision == "B":
                self.half_dropped = 1
            reason = "filter cycle running" if running else "FILT_RUN 0" if not self.filt_run else "BIST run"
            self.dropped.append((half, epoch, written, reason))
            return False
        self.taken = (half, epoch, written)
        self.busy = 1
        self.cycle_start = self.cycles
        return True

    # Resets
    def assert_filter_reset(self):
        """Hold the filter domain in reset until release_filter_reset()."""
        self.filter_reset_held = 1
        self.pc = 0
        self.flag = 0
        self.first = 1
        self.half = 0
        self.epoch = 0
        self.written = 0
        self.cur = 0
        self.taken = None
        self.busy = 0
        self.half_dropped = 0
        self.lane_skip = 0
        self.meas_pub_half = 0
        self.meas_pub_epoch = 0
        self.meas_pub_valid = 0
        self.filter_cycles = 0
        self.last_epoch = 0

    def release_filter_reset(self):
        self.filter_reset_held = 0

    def filter_reset(self):
        """CTRL.FILT_RST written 1 and then 0."""
        self.assert_filter_reset()
        self.release_filter_reset()

    def chip_reset(self):
        self.filter_reset()
        self.filt_run = 0
        self.lane_enable = 0
        self.mbist_active = 0

    def start_bist(self):
        """A BIST run holds the filter in reset from its start until after its end.

        The memory contents, which a run overwrites, are left as they are.
        """
        self.mbist_active = 1
        self.assert_filter_reset()

    def end_bist(self):
        self.mbist_active = 0
        self.release_filter_reset()

    # Registers that the model holds
    def read_register(self, address):
        """ID, STATUS, MEAS_PUB, FILT_CYCLES and LANE_SKIP as the host reads them.

        STATUS bits 0, 1 and 3 to 5 read 0, because the model has no lanes,
        reset sequencing, BIST engines or host rate transfers.
        """
        if address == REG_ID:
            return CHIP_ID[self.revision]
        if address == REG_STATUS:
            return (self.last_epoch << 16) | (self.half_dropped << 6) | (self.busy << 2)
        if address == REG_MEAS_PUB:
            return (self.meas_pub_epoch << 16) | (self.meas_pub_valid << 1) | self.meas_pub_half
        if address == REG_FILT_CYCLES:
            return self.filter_cycles & 0xFFFFFFFF
        if address == REG_LANE_SKIP:
            return self.lane_skip
        raise IssError(f"register {address:#04x} is not held by the model")

    # Covariance and gain storage
    def p_read(self, bank, i, j):
        return self.cov[bank][tri(i, j)]

    def g(self, i):
        return self.fpm[0][i]

    def m_address(self, k, j):
        return k & 1, (k >> 1) * STATES + j

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    def reg(self, index):
        return 0 if index == 0 else self.regs[index]

    def set_reg(self, index, value):
        if index:
            self.regs[index] = value & 0xFFFFFFFF

    def memory(self, selector):
        return (self.chan, self.filt, self.meas, self.dump)[selector]

    def check_unused(self, word, opcode, fields):
        used = 0
        masks = {"rd": 0x1F << 21, "ra": 0x1F << 16, "rb": 0x1F << 11, "rc": 0x1F << 6, "fn": 0x3F,
                 "imm": 0xFFFF, "imm8": 0xFF, "imm10": 0x3FF, "imm4": 0xF, "target": 0x3FF}
        for field in fields:
            used |= masks[field]
        spare = word & 0x03FFFFFF & ~used
        if spare:
            self.note(f"instruction {word:08x} at {self.pc:#05x} sets unused field bits {spare:08x}")

    # One instruction
    def step(self):
        if self.filter_reset_held:
            return False
        word = self.rom[self.pc]
        opcode = word >> 26
        rd = (word >> 21) & 0x1F
        ra = (word >> 16) & 0x1F
        rb = (word >> 11) & 0x1F
        rc = (word >> 6) & 0x1F
        fn = word & 0x3F
        imm = word & 0xFFFF
        target = word & 0x3FF
        next_pc = (self.pc + 1) & 0x3FF
        cycles = CYCLES.get(opcode, 2)
        self.opcode_count[opcode] = self.opcode_count.get(opcode, 0) + 1
        if self.trace is not None:
            self.trace.append((self.pc, word))

        if opcode in R_FIELDS:
            self.check_unused(word, opcode, R_FIELDS[opcode])
        elif opcode in I_FIELDS:
            self.check_unused(word, opcode, I_FIELDS[opcode])
        elif opcode in B_FIELDS:
            self.check_unused(word, opcode, B_FIELDS[opcode])
        elif opcode in (0x20, 0x21):
            if word & 0x3F00:
                self.note(f"memory instruction {word:08x} at {self.pc:#05x} sets bits 13:8")
        else:
            self.note(f"opcode {opcode:#04x} at {self.pc:#05x} is not defined and runs as NOP")

        a = self.reg(ra)
        b = self.reg(rb)
        c = self.reg(rc)

        if opcode == 0x00:
            pass
        elif opcode == 0x01:
            self.set_reg(rd, fma(a, b, c))
        elif opcode == 0x02:
            self.set_reg(rd, fms(a, b, c))
        elif opcode == 0x03:
            seed, flag = fp.recip_seed(a)
            self.set_reg(rd, seed)
            self.flag = int(flag)
        elif opcode == 0x04:
            self.set_reg(rd, fp.int2fp(a))
        elif opcode == 0x05:
            shift = imm & 0xFF
            shift = shift - 256 if shift & 0x80 else shift
            self.set_reg(rd, fp.fp2int(a, shift)[0])
        elif opcode == 0x06:
            if fn == 0:
                sign = b >> 31
            elif fn == 1:
                sign = (b >> 31) ^ 1
            elif fn == 2:
                sign = (a >> 31) ^ (b >> 31)
            else:
                raise IssError(f"FSGN fn {fn} at {self.pc:#05x} is not defined")
            self.set_reg(rd, (sign << 31) | (a & 0x7FFFFFFF))
        elif opcode == 0x07:
            self.set_reg(rd, b if key(b) < key(a) else a)
        elif opcode == 0x08:
            self.set_reg(rd, b if key(b) > key(a) else a)
        elif opcode == 0x10:
            self.set_reg(rd, a + b)
        elif opcode == 0x11:
            self.set_reg(rd, a - b)
        elif opcode == 0x12:
            self.set_reg(rd, a & b)
        elif opcode == 0x13:
            self.set_reg(rd, a | b)
        elif opcode == 0x14:
            self.set_reg(rd, a << (b & 0x1F))
        elif opcode == 0x15:
            self.set_reg(rd, a >> (b & 0x1F))
        elif opcode == 0x18:
            self.set_reg(rd, a + sext16(imm))
        elif opcode == 0x19:
            self.set_reg(rd, a & imm)
        elif opcode == 0x1A:
            self.set_reg(rd, a | imm)
        elif opcode == 0x1B:
            self.set_reg(rd, imm << 16)
        elif opcode == 0x1C:
            position = imm & 0x1F
            width = (imm >> 5) & 0x1F
            width = 32 if width == 0 else width
            self.set_reg(rd, (a >> position) & ((1 << width) - 1))
        elif opcode == 0x20:
            selector = (word >> 14) & 3
            address = (a + (word & 0xFF)) & 0xFF
            self.set_reg(rd, self.memory(selector)[address])
        elif opcode == 0x21:
            selector = (word >> 14) & 3
            address = (a + (word & 0xFF)) & 0xFF
            if selector == DUMP:
                self.note(f"store to the dump buffer at {self.pc:#05x} is not issued")
            else:
                self.memory(selector)[address] = self.reg(rd)
        elif opcode == 0x28:
            next_pc = target
        elif opcode == 0x29:
            if a == b:
                next_pc = target
        elif opcode == 0x2A:
            if a != b:
                next_pc = target
        elif opcode == 0x2B:
            if fp.to_signed32(a) < fp.to_signed32(b):
                next_pc = target
        elif opcode == 0x2C:
            if self.flag:
                next_pc = target
        elif opcode == 0x2D:
            if not self.flag:
                next_pc = target
        elif opcode == 0x2E:
            self.set_reg(rd, next_pc)
            next_pc = target
        elif opcode == 0x2F:
            next_pc = a & 0x3FF
        elif opcode == 0x30:
            if self.taken is None:
                return False
            self.half, self.epoch, self.written = self.taken
            self.taken = None
        elif opcode == 0x31:
            source = imm & 0xF
            lanes = (1 << self.n_lanes) - 1
            values = {0: self.half, 1: self.epoch, 2: self.lane_enable & lanes,
                      3: self.first, 4: self.n_lanes, 5: self.written & lanes}
            if source not in values:
                raise IssError(f"MFS source {source} at {self.pc:#05x} is not defined")
            self.set_reg(rd, values[source])
        elif opcode == 0x32:
            action = imm & 0xF
            if action == 0:
                self.lane_skip = a & 0xFFF
            elif action == 1:
                self.meas_pub_half = a & 1
                self.meas_pub_epoch = self.epoch
                self.meas_pub_valid = 1
            elif action == 2:
                # the counter is 0 in the cycle after the event and is read in the second cycle of MTS
                self.filter_cycles = self.cycles - self.cycle_start
            elif action == 3:
                self.busy = 0
                self.last_epoch = self.epoch
            elif action == 4:
                self.first = 0
            else:
                raise IssError(f"MTS action {action} at {self.pc:#05x} is not defined")
        elif opcode == 0x33:
            self.transfers.append((a & 0xF, self.reg(rd) & 0xFF, b, c))
            cycles += XFER_ROUND_TRIP
        elif opcode == 0x34:
            self.set_reg(rd, self.pht_read(a & 0x1F))
        elif opcode == 0x35:
            index = a & 0x1F
            if index >= STATES:
                raise IssError(f"WRG index {index} at {self.pc:#05x}")
            self.fpm[0][index] = b
        elif 0x36 <= opcode <= 0x3E:
            self.vector(opcode, a, b, fn)

        if next_pc != (self.pc + 1) & 0x3FF:
            cycles += 1
        self.cycles += cycles
        self.pc = next_pc
        return True

    def pht_read(self, index):
        if index >= STATES:
            raise IssError(f"PHt index {index} at {self.pc:#05x}")
        return self.pht[index]

    # Covariance path operations
    def vector(self, opcode, a, b, fn):
        other = 1 - self.cur
        if opcode == 0x36:
            for i in range(STATES):
                for j in range(i, STATES):
                    value = passthrough(self.g(i)) if i == j else 0
                    self.cov[0][tri(i, j)] = value
                    self.cov[1][tri(i, j)] = value
            self.cur = 0
        elif opcode == 0x37:
            column = b & 0x1F
            if column >= STATES:
                raise IssError(f"VPHT column {column} at {self.pc:#05x}")
            operation = fms if fn & 2 else fma
            for i in range(STATES):
                base = 0 if fn & 1 else self.pht[i]
                self.pht[i] = operation(a, self.p_read(self.cur, i, column), base)
        elif opcode == 0x38:
            for i in range(STATES):
                self.fpm[0][i] = fma(a, self.pht[i], 0)
        elif opcode == 0x39:
            for i in range(STATES):
                self.filt[i] = fma(self.g(i), a, self.filt[i])
        elif opcode == 0x3A:
            for i in range(STATES):
                for j in range(i, STATES):
                    self.cov[other][tri(i, j)] = fms(self.g(i), self.pht[j], self.p_read(self.cur, i, j))
            self.cur = other
        elif opcode == 0x3B:
            for word in range(253):
                self.cov[other][word] = passthrough(self.cov[self.cur][word])
        elif opcode == 0x3C:
            for k in range(STATES):
                for j in range(STATES):
                    if j in MODIFIED:
                        value = fma(a, self.p_read(1, k, MODIFIED[j]), self.p_read(0, k, j))
                    else:
                        value = passthrough(self.p_read(0, k, j))
                    bank, address = self.m_address(k, j)
                    self.fpm[bank][address] = value
        elif opcode == 0x3D:
            for i in range(STATES):
                for j in range(i, STATES):
                    bank, address = self.m_address(i, j)
                    own = self.fpm[bank][address]
                    if i in MODIFIED:
                        bank, address = self.m_address(MODIFIED[i], j)
                        value = fma(a, self.fpm[bank][address], own)
                    else:
                        value = passthrough(own)
                    self.cov[0][tri(i, j)] = value
                    self.cov[1][tri(i, j)] = value
        elif opcode == 0x3E:
            for i in range(STATES):
                self.cov[1][tri(i, i)] = fma(ONE, self.g(i), self.cov[0][tri(i, i)])
            self.cur = 1

    # Run until the program waits for an event that has not come
    def run(self, limit=2_000_000):
        executed = 0
        while executed < limit:
            if not self.step():
                return executed
            executed += 1
        raise IssError(f"no WAITH after {limit} instructions, pc {self.pc:#05x}")

    def covariance(self):
        """Current P as a full list of rows of FP32 words."""
        return [[self.p_read(self.cur, i, j) for j in range(STATES)] for i in range(STATES)]


def load_image(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words
