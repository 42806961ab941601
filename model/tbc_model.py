import math

SAMPLE_BITS = 14
IQ_BITS = 12
CORRECTED_BITS = 18
CORDIC_BITS = 20
ANGLE_BITS = 20
PHASE_BITS = 16
BINS = 4096
BANKS = 8
WORDS = 512
COUNT_BITS = 24
SUM_BITS = 40
MOMENT_BITS = 48
COUNT_MAX = (1 << COUNT_BITS) - 1
CORDIC_ITERATIONS = 12


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturating_increment(value, bits):
    return min(value + 1, (1 << bits) - 1)


# i/q correction

def iq_correct(i, q, offset_i, offset_q, coef_a, coef_b, coef_c):
    di = i - offset_i
    dq = q - offset_q
    x = saturate((coef_a * di) >> 10, CORRECTED_BITS)
    y = saturate((coef_b * di + coef_c * dq) >> 10, CORRECTED_BITS)
    return x, y


# cordic

_angle_tables = {}


def angle_table(iterations):
    if iterations not in _angle_tables:
        turn = 1 << ANGLE_BITS
        _angle_tables[iterations] = [
            math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * turn + 0.5)
            for i in range(iterations)
        ]
    return _angle_tables[iterations]


def cordic(x, y, iterations=CORDIC_ITERATIONS):
    table = angle_table(iterations)
    angle_mask = (1 << ANGLE_BITS) - 1

    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    else:
        z = 0
    x = wrap(x, CORDIC_BITS)
    y = wrap(y, CORDIC_BITS)

    for i in range(iterations):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += table[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= table[i]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)

    z &= angle_mask
    return ((z + 8) & angle_mask) >> (ANGLE_BITS - PHASE_BITS)


# unwrap and bin mapping

def bin_scale_for(period_n):
    for shift in range(63, -1, -1):
        scale = (1 << shift) // (16 * period_n)
        if scale < 1 << 24:
            return scale, shift
    raise ValueError("no bin scale for period %d" % period_n)


def map_bin(t, scale, shift):
    return ((t * scale) >> shift) & (BINS - 1)


class Unwrap:
    def __init__(self, period_m, period_n, phase_step, time_step,
                 bin_scale, bin_shift, slip_limit):
        self.period_m = period_m
        self.period_n = period_n
        self.phase_step = phase_step
        self.time_step = time_step
        self.bin_scale = bin_scale
        self.bin_shift = bin_shift
        self.slip_limit = slip_limit
        self.full = period_n << 16
        self.t = 0
        self.prev_phase = 0
        self.residual = 0
        self.first = True
        self.fold_up = 0
        self.fold_down = 0
        self.wraps = 0

    def restart(self):
        self.first = True

    def step(self, phase):
        if self.first:
            self.first = False
            self.t = 0
            self.residual = 0
            increment = 0
            slip = False
        else:
            self.residual = wrap(phase - self.prev_phase - self.phase_step,
                                 PHASE_BITS)
            increment = self.time_step + self.period_m * self.residual
            if increment < 0:
                increment += self.full
                self.fold_up += 1
            elif increment >= self.full:
                increment -= self.full
                self.fold_down += 1
            slip = abs(self.residual) > self.slip_limit

        t = self.t + increment
        if t >= self.full:
            t -= self.full
            self.wraps += 1
        self.t = t & 0xFFFFFFFF
        self.prev_phase = phase
        return map_bin(self.t, self.bin_scale, self.bin_shift), slip


# moments

class Moments:
    NAMES = ("sum_i", "sum_q", "sum_ii", "sum_qq", "sum_iq")

    def __init__(self):
        self.window = 0
        self.count = 0
        self.sums = [0] * 5
        self.snap_count = 0
        self.snap_sums = [0] * 5

    def add(self, i, q):
        if self.count >= self.window:
            return
        terms = (i, q, i * i, q * q, i * q)
        self.sums = [wrap(s + v, MOMENT_BITS) for s, v in zip(self.sums, terms)]
        self.count += 1

    def snapshot(self):
        self.snap_count = self.count
        self.snap_sums = list(self.sums)
        self.count = 0
        self.sums = [0] * 5


# averaging store

def word_sum(word):
    return wrap(word >> COUNT_BITS, SUM_BITS)


def word_count(word):
    return word & COUNT_MAX


class Store:
    def __init__(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]

    def clear(self):
        for bank in self.banks:
            bank[:] = [0] * WORDS

    def word(self, bin_index):
        return self.banks[bin_index & 7][bin_index >> 3]

    def set_word(self, bin_index, word):
        self.banks[bin_index & 7][bin_index >> 3] = word

    def hit(self, bin_index, sample):
        word = self.word(bin_index)
        count = word_count(word)
        if count == COUNT_MAX:
            return False
        total = (word_sum(word) + sample) & ((1 << SUM_BITS) - 1)
        self.set_word(bin_index, (total << COUNT_BITS) | (count + 1))
        return True

    def records(self):
        return [self.word(b) for b in range(BINS)]


# register map

ID = 0x00
COMMAND = 0x01
CONTROL = 0x02
STATUS = 0x03
STROBE_TARGET = 0x04
STROBE_ACCEPTED = 0x05
STROBE_DISCARDED = 0x06
FIFO_DROPPED = 0x07
SLIP_COUNT = 0x08
SCRATCH = 0x09
OFFSET_I = 0x10
OFFSET_Q = 0x11
COEF_A = 0x12
COEF_B = 0x13
COEF_C = 0x14
PERIOD_M = 0x18
PERIOD_N = 0x19
PHASE_STEP = 0x1A
TIME_STEP = 0x1B
BIN_SCALE = 0x1C
BIN_SHIFT = 0x1D
SLIP_LIMIT = 0x1E
MOMENT_WINDOW = 0x20
MOMENT_COUNT = 0x21
SUM_I_LO = 0x22
MBIST_RESULT = 0x30

ID_VALUE = 0x54424301

COMMAND_ARM = 1 << 0
COMMAND_READOUT = 1 << 1
COMMAND_MBIST = 1 << 2
COMMAND_SNAPSHOT = 1 << 3
COMMAND_CLEAR_STATUS = 1 << 4

STATE_IDLE = 0
STATE_CLEAR = 1
STATE_ACQUIRE = 2
STATE_READOUT = 3
STATE_BIST = 4

# writable registers: (width mask, reset value)
WRITABLE = {
    CONTROL: (0x1, 0),
    STROBE_TARGET: (0xFFFFFF, 0),
    SCRATCH: (0xFFFFFFFF, 0),
    OFFSET_I: (0xFFF, 0),
    OFFSET_Q: (0xFFF, 0),
    COEF_A: (0xFFFF, 0x4000),
    COEF_B: (0xFFFF, 0),
    COEF_C: (0xFFFF, 0x4000),
    PERIOD_M: (0xFF, 1),
    PERIOD_N: (0xFFFF, 1),
    PHASE_STEP: (0xFFFF, 0),
    TIME_STEP: (0xFFFFFFFF, 0),
    BIN_SCALE: (0xFFFFFF, 0),
    BIN_SHIFT: (0x3F, 0),
    SLIP_LIMIT: (0xFFFF, 0x4000),
    MOMENT_WINDOW: (0xFFFFFF, 0),
}

SHADOWED = (OFFSET_I, OFFSET_Q, COEF_A, COEF_B, COEF_C, PERIOD_M, PERIOD_N,
            PHASE_STEP, TIME_STEP, BIN_SCALE, BIN_SHIFT, SLIP_LIMIT,
            STROBE_TARGET)


class Chip:
    """Strobe-sequential model of the register map, front pipeline and store.

    Strobes are applied one at a time and in order, so the model has no
    notion of pipeline latency. Clear, readout and MBIST complete at once.
    """

    def __init__(self, iterations=CORDIC_ITERATIONS):
        self.iterations = iterations
        self.reset()

    def reset(self):
        self.registers = {addr: reset for addr, (_, reset) in WRITABLE.items()}
        self.shadow = {addr: self.registers[addr] for addr in SHADOWED}
        self.store = Store()
        self.moments = Moments()
        self.state = STATE_IDLE
        self.done = False
        self.refused = False
        self.slip = False
        self.saturated = False
        self.fifo_overflow = False
        self.accepted = 0
        self.discarded = 0
        self.fifo_dropped = 0
        self.slip_count = 0
        self.unwrap = self._make_unwrap()

    def _make_unwrap(self):
        s = self.shadow
        return Unwrap(s[PERIOD_M], s[PERIOD_N], s[PHASE_STEP], s[TIME_STEP],
                      s[BIN_SCALE], s[BIN_SHIFT], s[SLIP_LIMIT])

    # host side

    def write(self, addr, value):
        if addr == COMMAND:
            self.command(value)
        elif addr in WRITABLE:
            mask = WRITABLE[addr][0]
            self.registers[addr] = value & mask
            self.moments.window = self.registers[MOMENT_WINDOW]
            if addr == CONTROL and value & 1:
                self.soft_reset()

    def soft_reset(self):
        # the shadows live in the acquisition path, so they return to reset values
        self.shadow = {addr: WRITABLE[addr][1] for addr in SHADOWED}
        self.unwrap = self._make_unwrap()
        self.moments = Moments()
        self.moments.window = self.registers[MOMENT_WINDOW]
        if self.state in (STATE_CLEAR, STATE_ACQUIRE):
            self.state = STATE_IDLE
            self.done = False

    def in_soft_reset(self):
        return bool(self.registers[CONTROL] & 1)

    def command(self, value):
        if value & COMMAND_CLEAR_STATUS:
            self.refused = False
            self.slip = False
            self.saturated = False
            self.fifo_overflow = False
            self.discarded = 0
            self.fifo_dropped = 0
            self.slip_count = 0
        if value & COMMAND_SNAPSHOT:
            self.moments.snapshot()

        # at most one mode request is accepted, in the order arm, readout, mbist
        accepted = False
        if value & COMMAND_ARM:
            accepted = self.arm()
        if value & COMMAND_READOUT:
            if not accepted and self.state == STATE_IDLE and self.done:
                accepted = True
            else:
                self.refused = True
        if value & COMMAND_MBIST:
            if not accepted and self.state == STATE_IDLE:
                accepted = True
                self.done = False
                for bank in self.store.banks:
                    bank[:] = [None] * WORDS
            else:
                self.refused = True

    def arm(self):
        if self.state != STATE_IDLE or self.in_soft_reset():
            self.refused = True
            return False
        self.shadow = {addr: self.registers[addr] for addr in SHADOWED}
        self.unwrap = self._make_unwrap()
        self.done = False
        self.accepted = 0
        self.slip_count = 0
        self.store.clear()
        self.state = STATE_ACQUIRE
        if self.shadow[STROBE_TARGET] == 0:
            self.finish()
        return True

    def finish(self):
        self.done = True
        self.state = STATE_IDLE

    def status(self):
        return (self.state | self.done << 3 | self.refused << 4
                | self.slip << 5 | self.saturated << 6
                | self.fifo_overflow << 7)

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == STATUS:
            return self.status()
        if addr == STROBE_ACCEPTED:
            return self.accepted
        if addr == STROBE_DISCARDED:
            return self.discarded
        if addr == FIFO_DROPPED:
            return self.fifo_dropped
        if addr == SLIP_COUNT:
            return self.slip_count
        if addr == MOMENT_COUNT:
            return self.moments.snap_count
        if SUM_I_LO <= addr < SUM_I_LO + 10:
            value = self.moments.snap_sums[(addr - SUM_I_LO) // 2]
            value &= (1 << MOMENT_BITS) - 1
            return value & 0xFFFFFFFF if addr % 2 == 0 else value >> 32
        if addr in WRITABLE:
            return self.registers[addr]
        return 0

    # strobe side

    def strobe(self, sample, i, q):
        if self.in_soft_reset():
            return None
        s = self.shadow
        self.moments.add(i, q)
        x, y = iq_correct(i, q,
                          wrap(s[OFFSET_I], IQ_BITS), wrap(s[OFFSET_Q], IQ_BITS),
                          wrap(s[COEF_A], 16), wrap(s[COEF_B], 16),
                          wrap(s[COEF_C], 16))
        phase = cordic(x, y, self.iterations)
        bin_index, slip = self.unwrap.step(phase)

        if self.state == STATE_ACQUIRE:
            if slip:
                self.slip = True
                self.slip_count = saturating_increment(self.slip_count, 16)
            if not self.store.hit(bin_index, sample):
                self.saturated = True
            self.accepted += 1
            if self.accepted == s[STROBE_TARGET]:
                self.finish()
        else:
            self.discarded = saturating_increment(self.discarded, 24)
        return bin_index
