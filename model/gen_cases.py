import math
import os
import random
import sys

import tbc_model as tbc

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# prbs polynomials as (order, feedback tap)
PRBS = {5: 3, 6: 5, 7: 6, 9: 5, 11: 9, 15: 14}


def prbs(order):
    tap = PRBS[order]
    mask = (1 << order) - 1
    state = mask
    bits = []
    for _ in range(mask):
        bit = ((state >> (order - 1)) ^ (state >> (tap - 1))) & 1
        state = ((state << 1) | bit) & mask
        bits.append(bit)
    return bits


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def coefficient(value):
    return to_field(int(math.floor(value * 16384 + 0.5)), 16)


def nominal_steps(period_m, period_n, periods, offset):
    """Host settings F and D for a strobe advance of periods * N/M + offset cycles."""
    whole = periods * period_n // period_m
    rest = (periods * period_n % period_m) / period_m + offset
    whole += math.floor(rest)
    phase_step = int(math.floor((rest - math.floor(rest)) * 65536 + 0.5))
    if phase_step == 65536:
        whole += 1
        phase_step = 0
    full = period_n << 16
    time_step = (period_m * ((whole << 16) + phase_step)) % full
    return phase_step, time_step


class Case:
    def __init__(self, name, seed, strobes, period_m, period_n, pattern_order,
                 periods, nominal_offset, true_offset, jitter,
                 iq, signal, wander=(0.0, 1.0), phase_hits=(),
                 slip_limit=0x4000, moment_window=None):
        self.name = name
        self.seed = seed
        self.strobes = strobes
        self.period_m = period_m
        self.period_n = period_n
        if pattern_order is None:
            draw = random.Random(seed)
            self.pattern = [draw.randrange(2) for _ in range(period_n)]
        else:
            self.pattern = prbs(pattern_order)
        assert len(self.pattern) == period_n
        self.periods = periods
        self.nominal_offset = nominal_offset
        self.true_offset = true_offset
        self.jitter = jitter
        self.iq = iq
        self.signal = signal
        self.wander = wander
        self.phase_hits = dict(phase_hits)
        self.slip_limit = slip_limit
        self.moment_window = moment_window

    # host settings

    def config(self):
        offset_i, offset_q, gain_i, gain_q, skew, _ = self.iq
        scale = gain_i
        coef_c = scale / (gain_q * math.cos(skew))
        coef_b = -scale * math.tan(skew) / gain_i
        phase_step, time_step = nominal_steps(self.period_m, self.period_n,
                                              self.periods, self.nominal_offset)
        bin_scale, bin_shift = tbc.bin_scale_for(self.period_n)
        writes = [
            (tbc.OFFSET_I, to_field(int(round(offset_i)), 12)),
            (tbc.OFFSET_Q, to_field(int(round(offset_q)), 12)),
            (tbc.COEF_A, coefficient(scale / gain_i)),
            (tbc.COEF_B, coefficient(coef_b)),
            (tbc.COEF_C, coefficient(coef_c)),
            (tbc.PERIOD_M, self.period_m),
            (tbc.PERIOD_N, self.period_n),
            (tbc.PHASE_STEP, phase_step),
            (tbc.TIME_STEP, time_step),
            (tbc.BIN_SCALE, bin_scale),
            (tbc.BIN_SHIFT, bin_shift),
            (tbc.SLIP_LIMIT, self.slip_limit),
            (tbc.STROBE_TARGET, self.strobes),
        ]
        if self.moment_window is not None:
            writes.append((tbc.MOMENT_WINDOW, self.moment_window))
        return writes

    # front end

    def waveform(self, position):
        high, low, edge, noise = self.signal
        bits = self.pattern
        index = int(math.floor(position)) % len(bits)
        fraction = position - math.floor(position)
        current = high if bits[index] else low
        previous = high if bits[index - 1] else low
        if fraction < edge:
            blend = 0.5 - 0.5 * math.cos(math.pi * fraction / edge)
            return previous + (current - previous) * blend
        return current

    def strobe_list(self):
        rng = random.Random(self.seed)
        offset_i, offset_q, gain_i, gain_q, skew, iq_noise = self.iq
        wander_amplitude, wander_period = self.wander
        m = self.period_m
        n_units = self.period_n
        start_phase = rng.random()
        start_position = rng.random() * n_units
        hit = 0.0
        strobes = []
        for index in range(self.strobes):
            hit += self.phase_hits.get(index, 0.0)
            wander = wander_amplitude * math.sin(2 * math.pi * index / wander_period)
            extra = index * self.true_offset + wander + rng.gauss(0.0, self.jitter)

            # whole pattern periods drop out of both the phase and the position
            whole = (index * self.periods * n_units) % m
            phase = (whole / m + extra + start_phase + hit) % 1.0
            position = (start_position + m * extra) % n_units

            theta = 2 * math.pi * phase
            i = offset_i + gain_i * math.cos(theta) + rng.gauss(0.0, iq_noise)
            q = offset_q + gain_q * math.sin(theta + skew) + rng.gauss(0.0, iq_noise)
            sample = self.waveform(position) + rng.gauss(0.0, self.signal[3])
            strobes.append((tbc.saturate(int(round(sample)), 14),
                            tbc.saturate(int(round(i)), 12),
                            tbc.saturate(int(round(q)), 12)))
        return strobes

    # reference result

    def run(self, iterations=tbc.CORDIC_ITERATIONS):
        chip = tbc.Chip(iterations)
        for addr, value in self.config():
            chip.write(addr, value)
        chip.write(tbc.COMMAND, tbc.COMMAND_ARM)
        assert chip.state == tbc.STATE_ACQUIRE

        strobes = self.strobe_list()
        bins = []
        residuals = []
        for sample, i, q in strobes:
            bins.append(chip.strobe(sample, i, q))
            residuals.append(chip.unwrap.residual)
        assert chip.done and chip.accepted == self.strobes

        expect = [
            (tbc.STATUS, chip.read(tbc.STATUS)),
            (tbc.STROBE_ACCEPTED, chip.read(tbc.STROBE_ACCEPTED)),
            (tbc.STROBE_DISCARDED, chip.read(tbc.STROBE_DISCARDED)),
            (tbc.FIFO_DROPPED, chip.read(tbc.FIFO_DROPPED)),
            (tbc.SLIP_COUNT, chip.read(tbc.SLIP_COUNT)),
        ]
        if self.moment_window is not None:
            chip.write(tbc.COMMAND, tbc.COMMAND_SNAPSHOT)
            for addr in range(tbc.MOMENT_COUNT, tbc.SUM_I_LO + 10):
                expect.append((addr, chip.read(addr)))

        return {
            "config": self.config(),
            "strobes": strobes,
            "records": chip.store.records(),
            "expect": expect,
            "bins": bins,
            "residuals": residuals,
            "unwrap": chip.unwrap,
            "chip": chip,
        }


CASES = [
    # prbs7 on a reference at 1/16 of the bit rate, one period plus 0.36 bin a strobe
    Case("workload", seed=11, strobes=12000, period_m=16, period_n=127,
         pattern_order=7, periods=1, nominal_offset=0.0007,
         true_offset=0.0007 + 2e-6, jitter=2e-4,
         iq=(37, -52, 1500, 1380, math.radians(3.0), 1.2),
         signal=(4800, -4800, 0.35, 20.0)),

    # prbs11 at half the bit rate, so a pattern period is 1023.5 cycles
    Case("dr1_low", seed=12, strobes=2000, period_m=2, period_n=2047,
         pattern_order=11, periods=1, nominal_offset=0.002,
         true_offset=0.0, jitter=0.003, wander=(-2.0, 1600.0),
         iq=(-21, 18, 1450, 1490, math.radians(-2.0), 1.2),
         signal=(5200, -4400, 0.3, 25.0)),

    Case("dr1_high", seed=13, strobes=2000, period_m=2, period_n=2047,
         pattern_order=11, periods=1, nominal_offset=-0.002,
         true_offset=0.0, jitter=0.003, wander=(2.0, 1600.0),
         iq=(15, -33, 1520, 1440, math.radians(2.5), 1.2),
         signal=(5200, -4400, 0.3, 25.0)),

    # 1030.8 cycles, more than the 1023.5-cycle period
    Case("dr1_advance", seed=14, strobes=2000, period_m=2, period_n=2047,
         pattern_order=11, periods=1, nominal_offset=7.3,
         true_offset=7.3 + 1e-6, jitter=0.002,
         iq=(-8, 27, 1480, 1510, math.radians(1.5), 1.2),
         signal=(5200, -4400, 0.3, 25.0)),

    # prbs9 with the reference at 1/66 of the bit rate and 55 MS/s strobes,
    # three reference phase hits beyond a 1/16 turn slip limit
    Case("m66", seed=15, strobes=2500, period_m=66, period_n=511,
         pattern_order=9, periods=0, nominal_offset=156.25 / 55.0,
         true_offset=156.25 / 55.0 + 5e-6, jitter=3e-4,
         phase_hits=((600, 0.25), (1300, -0.25), (2000, 0.3)),
         slip_limit=0x1000,
         iq=(44, 12, 1560, 1410, math.radians(-3.5), 1.2),
         signal=(4000, -5000, 0.4, 20.0)),

    # a random pattern of 34,989 bits at 1/200 of the bit rate, whose bin scale 0xefbff7 has dense
    # bits in both halves, so the bin multiplier's compressors see most input combinations
    Case("wide", seed=17, strobes=2000, period_m=200, period_n=34989,
         pattern_order=None, periods=1, nominal_offset=0.37,
         true_offset=0.37 + 1e-6, jitter=1e-3,
         iq=(29, -41, 1530, 1470, math.radians(2.0), 1.2),
         signal=(5000, -5000, 0.3, 25.0)),

    # prbs6 at 1/4 of the bit rate, moments over the first 3,000 strobes
    Case("moments", seed=16, strobes=3200, period_m=4, period_n=63,
         pattern_order=6, periods=3, nominal_offset=0.004,
         true_offset=0.004, jitter=0.001, moment_window=3000,
         iq=(-310, 145, 1700, 1620, math.radians(4.0), 1.5),
         signal=(3000, -6000, 0.3, 30.0)),
]


# intent of each case, so that a change of settings cannot quietly drop it

def check(case, result):
    unwrap = result["unwrap"]
    bins = result["bins"]
    limit = case.slip_limit
    residuals = [abs(r) for r in result["residuals"][1:]]
    slips = [index + 1 for index, r in enumerate(residuals) if r > limit]
    expect = dict(result["expect"])

    # no residual near the limit, so slips happen only where intended
    for index, r in enumerate(residuals):
        if index + 1 in slips:
            assert r > 2 * limit, (case.name, index + 1, r)
        else:
            assert r < limit // 2, (case.name, index + 1, r)
    assert sorted(slips) == sorted(case.phase_hits), (case.name, slips)
    assert expect[tbc.SLIP_COUNT] == len(case.phase_hits)

    if case.name == "workload":
        assert len(set(bins)) == tbc.BINS
        repeats = sum(1 for a, b in zip(bins, bins[1:]) if a == b)
        assert repeats > len(bins) // 4, repeats
    if case.name == "dr1_low":
        assert unwrap.fold_up > 200 and unwrap.wraps > 200
        assert 4095 in bins[:20] and 0 in bins
    if case.name == "dr1_high":
        assert unwrap.fold_down > 200 and unwrap.wraps > 200
        assert 4095 in bins and 0 in bins
    if case.name == "dr1_advance":
        assert unwrap.wraps > 10
    if case.name == "moments":
        assert expect[tbc.MOMENT_COUNT] == case.moment_window


def summary(case, result):
    bins = result["bins"]
    unwrap = result["unwrap"]
    repeats = sum(1 for a, b in zip(bins, bins[1:]) if a == b)
    settings = dict(result["config"])
    return ("%-12s strobes %6d  M %3d  N %5d  F 0x%04x  D 0x%08x  K 0x%06x  s %2d"
            "  bins hit %4d  back-to-back %5d  fold up %4d  fold down %4d"
            "  wraps %5d  slips %d"
            % (case.name, case.strobes, case.period_m, case.period_n,
               settings[tbc.PHASE_STEP], settings[tbc.TIME_STEP],
               settings[tbc.BIN_SCALE], settings[tbc.BIN_SHIFT],
               len(set(bins)), repeats, unwrap.fold_up, unwrap.fold_down,
               unwrap.wraps, dict(result["expect"])[tbc.SLIP_COUNT]))


# file formats

def strobe_word(sample, i, q):
    return (1 << 39) | (to_field(sample, 14) << 24) | (to_field(i, 12) << 12) | to_field(q, 12)


def case_files(result):
    config = ["%010x" % (addr << 32 | value) for addr, value in result["config"]]
    config.append("%010x" % (0xFF << 32))
    strobes = ["%010x" % strobe_word(*s) for s in result["strobes"]]
    strobes.append("%010x" % 0)
    records = ["%016x" % word for word in result["records"]]
    expect = ["%010x" % (addr << 32 | value) for addr, value in result["expect"]]
    expect.append("%010x" % (0xFF << 32))
    return {
        "config.hex": "\n".join(config) + "\n",
        "strobes.hex": "\n".join(strobes) + "\n",
        "records.hex": "\n".join(records) + "\n",
        "expect.hex": "\n".join(expect) + "\n",
    }


def main():
    for case in CASES:
        result = case.run()
        check(case, result)
        directory = os.path.join(CASES_DIR, case.name)
        os.makedirs(directory, exist_ok=True)
        for name, text in case_files(result).items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(text)
        print(summary(case, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
