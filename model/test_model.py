import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import tbc_model as tbc  # noqa: E402

LSB_PER_RADIAN = 65536 / (2 * math.pi)


def unwrap_for(period_m, period_n, phase_step, time_step, slip_limit=0x4000):
    scale, shift = tbc.bin_scale_for(period_n)
    return tbc.Unwrap(period_m, period_n, phase_step, time_step, scale, shift,
                      slip_limit)


def angle_error_bound(iterations, radius):
    """Worst-case CORDIC angle error in 16-bit phase LSBs for an input of this radius.

    Terms: the angle left after the last micro-rotation, the rounding of the
    angle constants to 2^-20 turn, the rounding of z to 16 bits, and the
    truncation of the shifted x and y. Each truncation moves the vector by
    less than 1 across its direction plus 2^(1-i) along it, at a radius of
    at least radius * K(i+1), where K is the CORDIC gain so far.
    """
    residual = math.atan(2.0 ** -(iterations - 1)) * LSB_PER_RADIAN
    constants = iterations * 0.5 / 16
    output = 0.5
    datapath = 0.0
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1 + 4.0 ** -i)
        if i > 0:
            datapath += (1 + 2.0 ** (1 - i)) / (radius * gain)
    return residual + constants + output + datapath * LSB_PER_RADIAN


def reference_t(t, step, full):
    return (t + step) % full


def true_time_track(period_m, period_n, phase_step, time_step, numerator, denominator, count):
    """Checks t against the true time of strobes numerator/denominator reference cycles apart.

    The phases are the true ones rounded to 16 bits, so e_n, the rounding of strobe n, is at
    most half an LSB. Returns the first strobe at which t is more than M LSB from the true
    time, the first at which t differs from the true time by other than M·(e_n − e_0), and
    the first at which t is a whole bin or more from the true time, each None if there is none,
    and the number of strobes reported as slips.
    """
    full = period_n << 16
    scaled_full = full * denominator
    bin_width = full // 4096 * denominator
    unwrap = unwrap_for(period_m, period_n, phase_step, time_step)
    bound = identity = bin_off = None
    slips = 0
    first_error = 0
    for index in range(count):
        # phase in units of 1/denominator LSB, and its rounding to an LSB
        exact_phase = index * numerator % denominator * 65536
        phase = (2 * exact_phase + denominator) // (2 * denominator)
        error = phase * denominator - exact_phase
        if index == 0:
            first_error = error
        slips += unwrap.step(phase & 0xFFFF)[1]
        true_time = index * numerator * period_m * 65536 % scaled_full
        offset = (unwrap.t * denominator - true_time + scaled_full // 2) % scaled_full - scaled_full // 2
        if bound is None and abs(offset) > period_m * denominator:
            bound = index
        if identity is None and offset != period_m * (error - first_error):
            identity = index
        if bin_off is None and abs(offset) >= bin_width:
            bin_off = index
    return bound, identity, bin_off, slips


def reference_strobe(turns, rng):
    """A strobe of a 1,500-count reference at the given phase in turns, with a little noise."""
    theta = 2 * math.pi * (turns + rng.gauss(0.0, 0.0005))
    return (rng.randint(-4000, 4000), int(round(1500 * math.cos(theta))),
            int(round(1500 * math.sin(theta))))


class UnwrapTest(unittest.TestCase):

    def test_dr2_no_drift(self):
        # m = 66, n = 511 with a strobe advance of 2 + 55104/65536 cycles
        m, n = 66, 511
        full = n << 16
        phase_step = 55104
        time_step = (m * ((2 << 16) + phase_step)) % full
        period = full // math.gcd(time_step, full)
        self.assertEqual(period, 261632)
        count = 1 << 20

        # exact phases: t follows n * D exactly and the bins repeat
        unwrap = unwrap_for(m, n, phase_step, time_step)
        bins = []
        phase = 12345
        for index in range(count):
            bins.append(unwrap.step(phase)[0])
            self.assertEqual(unwrap.t, index * time_step % full)
            if index % period == 0:
                self.assertEqual(unwrap.t, 0)
            phase = (phase + phase_step) & 0xFFFF
        for index in range(count - period):
            self.assertEqual(bins[index], bins[index + period])

        # measured phases with noise: t carries M times the latest phase error, never a sum
        rng = random.Random(2)
        unwrap = unwrap_for(m, n, phase_step, time_step)
        errors = [rng.randint(-40, 40) for _ in range(count)]
        for index in range(count):
            phase = (12345 + index * phase_step + errors[index]) & 0xFFFF
            unwrap.step(phase)
            expected = (index * time_step + m * (errors[index] - errors[0])) % full
            self.assertEqual(unwrap.t, expected)

    def test_dr10_steps_track_true_time(self):
        # 66 pattern periods plus 0.3 cycle at M = 66, N = 511, so 511.3 reference cycles a strobe
        m, n = 66, 511
        full = n << 16
        phase_step, time_step = gen_cases.nominal_steps(m, n, 66, 0.3)
        self.assertEqual(phase_step, 19661)
        self.assertEqual(time_step, m * ((511 << 16) + phase_step) % full)
        self.assertEqual(time_step, 1297626)
        # the true step is M * 0.3 * 2^16 = 1,297,612.8 LSB, which rounds on its own to 1,297,613
        separate = (m * 3 * 65536 * 2 + 10) // 20
        self.assertEqual(separate, 1297613)

        # D from the rounded F: t is the true time plus M times the phase rounding, over 2^20 strobes
        track = true_time_track(m, n, phase_step, time_step, 5113, 10, 1 << 20)
        self.assertEqual(track, (None, None, None, 0))

        # D rounded on its own loses 13 LSB a strobe: the same checks fail, and the time is a
        # whole bin (8,176 LSB) behind the true time after 629 strobes, give or take the M LSB
        # of phase rounding, with no slip to show it
        bound, identity, bin_behind, slips = true_time_track(m, n, phase_step, separate, 5113, 10, 2000)
        self.assertEqual((identity, slips), (1, 0))
        self.assertLess(bound, 12)
        self.assertTrue(629 - 6 <= bin_behind <= 629 + 6, bin_behind)

    def test_dr1_low_negative_residual_near_zero(self):
        # advance 1023.502 cycles on a 1023.5-cycle period, as in DR-1
        m, n = 2, 2047
        full = n << 16
        phase_step, time_step = gen_cases.nominal_steps(m, n, 1, 0.002)
        self.assertEqual(time_step, 262)
        unwrap = unwrap_for(m, n, phase_step, time_step)

        # t = 0.001 units, then r = -0.003 cycles
        phase = 40000
        unwrap.step(phase)
        phase = (phase + phase_step - 98) & 0xFFFF
        unwrap.step(phase)
        self.assertEqual(unwrap.t, 66)
        phase = (phase + phase_step - 197) & 0xFFFF
        bin_index, _ = unwrap.step(phase)
        self.assertEqual(unwrap.t, full - 66)
        self.assertEqual(bin_index, 4095)
        self.assertEqual(unwrap.fold_up, 1)

        # residuals around zero keep t at the wrap point
        rng = random.Random(3)
        t = unwrap.t
        for _ in range(5000):
            residual = rng.randint(-400, 300)
            phase = (phase + phase_step + residual) & 0xFFFF
            bin_index, slip = unwrap.step(phase)
            t = reference_t(t, time_step + m * residual, full)
            self.assertEqual(unwrap.t, t)
            self.assertIn(t * 4096 // full - bin_index, (0, 1))
            self.assertFalse(slip)
        self.assertGreater(unwrap.fold_up, 1000)
        self.assertGreater(unwrap.wraps, 1000)

    def test_dr1_high_positive_residual(self):
        m, n = 2, 2047
        full = n << 16
        phase_step, time_step = gen_cases.nominal_steps(m, n, 1, -0.002)
        self.assertEqual(full - time_step, 262)
        unwrap = unwrap_for(m, n, phase_step, time_step)

        phase = 100
        unwrap.step(phase)
        phase = (phase + phase_step + 200) & 0xFFFF
        bin_index, _ = unwrap.step(phase)
        self.assertEqual(unwrap.t, 138)
        self.assertEqual(bin_index, 0)
        self.assertEqual(unwrap.fold_down, 1)

        rng = random.Random(4)
        t = unwrap.t
        for _ in range(5000):
            residual = rng.randint(-300, 400)
            phase = (phase + phase_step + residual) & 0xFFFF
            bin_index, _ = unwrap.step(phase)
            t = reference_t(t, time_step + m * residual, full)
            self.assertEqual(unwrap.t, t)
            self.assertIn(t * 4096 // full - bin_index, (0, 1))
        self.assertGreater(unwrap.fold_down, 1000)
        self.assertGreater(unwrap.wraps, 1000)

    def test_dr1_advance_beyond_period(self):
        # 1030.8 cycles against 1023.5: t follows the true pattern position
        m, n = 2, 2047
        advance = 1030.8
        period = n / m
        phase_step, time_step = gen_cases.nominal_steps(m, n, 1, advance - period)
        unwrap = unwrap_for(m, n, phase_step, time_step)
        for index in range(3000):
            cycles = index * advance
            phase = int(math.floor((cycles % 1.0) * 65536 + 0.5)) & 0xFFFF
            bin_index, slip = unwrap.step(phase)
            position = (m * cycles) % n
            error = (unwrap.t / 65536 - position + n / 2) % n - n / 2
            self.assertLess(abs(error), m * 1.01 / 65536)
            self.assertLess(unwrap.t, n << 16)
            self.assertFalse(slip)
        self.assertGreater(unwrap.wraps, 20)

    def test_first_strobe_and_slip_limit(self):
        unwrap = unwrap_for(4, 100, 1000, 5 << 16, slip_limit=300)
        unwrap.step(0)
        unwrap.step(1000)
        self.assertEqual(unwrap.t, 5 << 16)

        # a residual equal to the limit is not a slip, one beyond it is
        self.assertFalse(unwrap.step(2300)[1])
        self.assertTrue(unwrap.step(3601)[1])
        self.assertTrue(unwrap.step(4300)[1])

        # a restart takes any phase without a slip and starts t at 0
        unwrap.restart()
        bin_index, slip = unwrap.step(40000)
        self.assertFalse(slip)
        self.assertEqual((unwrap.t, bin_index), (0, 0))
        unwrap.step(41000)
        self.assertEqual(unwrap.t, 5 << 16)

    def test_dr11_arm_with_smaller_period(self):
        # an acquisition over N = 65,535 whose time falls about 4.75 units a strobe from the
        # top of the period, then an arm with M = 66, N = 511 and D = 510 units (240 cycles)
        rng = random.Random(11)
        chip = tbc.Chip()
        first_settings = {tbc.PERIOD_M: 1, tbc.PERIOD_N: 65535, tbc.SLIP_LIMIT: 0x1000,
                          tbc.STROBE_TARGET: 1000}
        first_settings[tbc.PHASE_STEP], first_settings[tbc.TIME_STEP] = \
            gen_cases.nominal_steps(1, 65535, 0, 65530.25)
        first_settings[tbc.BIN_SCALE], first_settings[tbc.BIN_SHIFT] = tbc.bin_scale_for(65535)
        self.assertEqual(first_settings[tbc.TIME_STEP], (65530 << 16) + 16384)
        for addr, value in first_settings.items():
            chip.write(addr, value)
        chip.write(tbc.COMMAND, tbc.COMMAND_ARM)
        phase = 0.37
        for _ in range(1100):
            chip.strobe(*reference_strobe(phase, rng))
            phase += 0.25
        self.assertTrue(chip.done)
        self.assertEqual(chip.read(tbc.STROBE_ACCEPTED), 1000)
        self.assertGreater(chip.unwrap.t, 59000 << 16)

        m, n = 66, 511
        full = n << 16
        phase_step, time_step = gen_cases.nominal_steps(m, n, 0, 240.0)
        self.assertEqual((phase_step, time_step), (0, 510 << 16))
        scale, shift = tbc.bin_scale_for(n)
        for addr, value in ((tbc.PERIOD_M, m), (tbc.PERIOD_N, n), (tbc.PHASE_STEP, phase_step),
                            (tbc.TIME_STEP, time_step), (tbc.BIN_SCALE, scale),
                            (tbc.BIN_SHIFT, shift), (tbc.STROBE_TARGET, 2000)):
            chip.write(addr, value)
        carried = (chip.unwrap.t, chip.unwrap.prev_phase)
        chip.write(tbc.COMMAND, tbc.COMMAND_ARM)

        # every accumulated strobe has t in [0, Nf) and the bin of that t, from t = 0 on
        strobes = [reference_strobe(0.81, rng) for _ in range(2000)]
        phases = []
        for index, strobe in enumerate(strobes):
            bin_index = chip.strobe(*strobe)
            phases.append(chip.unwrap.prev_phase)
            t = chip.unwrap.t
            if index == 0:
                self.assertEqual((t, bin_index), (0, 0))
            self.assertLess(t, full)
            self.assertEqual(bin_index, tbc.map_bin(t, scale, shift))
        self.assertTrue(chip.done)
        self.assertEqual(chip.read(tbc.STROBE_ACCEPTED), 2000)
        self.assertEqual(sum(tbc.word_count(w) for w in chip.store.records()), 2000)

        # with t carried over the arm instead, t stays above Nf for the whole acquisition
        kept = unwrap_for(m, n, phase_step, time_step)
        kept.t, kept.prev_phase = carried
        kept.first = False
        outside = 0
        for phase_value in phases:
            kept.step(phase_value)
            outside += kept.t >= full
        self.assertEqual(outside, 2000)


class BinMappingTest(unittest.TestCase):

    def test_bin_mapping_bound(self):
        rng = random.Random(5)
        periods = [1, 2, 3, 66, 127, 511, 1000, 2047, 4095, 4096, 4097, 65535]
        periods += [rng.randint(1, 65535) for _ in range(300)]
        for n in periods:
            scale, shift = tbc.bin_scale_for(n)
            full = n << 16
            self.assertTrue(1 << 23 <= scale < 1 << 24)
            self.assertLessEqual(shift, 63)
            self.assertEqual((full - 1) * scale >> shift, 4095)
            self.assertEqual(tbc.map_bin(0, scale, shift), 0)

            # floor(4096 t / Nf), or one less within 1/2048 bin of a bin's lower edge
            edges = [j * full // 4096 for j in range(0, 4096, 97)]
            points = [rng.randrange(full) for _ in range(50)]
            points += edges + [e + 1 for e in edges] + [max(e - 1, 0) for e in edges]
            for t in points:
                exact = t * 4096 // full
                mapped = tbc.map_bin(t, scale, shift)
                self.assertIn(mapped, (exact, exact - 1))
                if mapped != exact:
                    self.assertLess((t * 4096 - exact * full) * 2048, full)


class CordicTest(unittest.TestCase):

    def test_dr9_angle_error(self):
        # at 12 iterations the angle left after the last micro-rotation,
        # atan(2^-11), is 5.1 LSB alone and sets the full-scale figure
        iterations = tbc.CORDIC_ITERATIONS
        self.assertEqual(iterations, 12)
        full_scale = 2047
        full_scale_limit = 6.0
        for amplitude in (2047, 1500, 1000, 600, 350, 204.7):
            radius = 16 * (amplitude - 0.71)
            bound = angle_error_bound(iterations, radius)
            worst = 0.0
            for k in range(4096):
                theta = 2 * math.pi * (k + 0.37) / 4096
                i = int(round(amplitude * math.cos(theta)))
                q = int(round(amplitude * math.sin(theta)))
                x, y = tbc.iq_correct(i, q, 0, 0, 0x4000, 0, 0x4000)
                phase = tbc.cordic(x, y, iterations)
                turns = phase / 65536 - math.atan2(q, i) / (2 * math.pi)
                error = ((turns + 0.5) % 1.0 - 0.5) * 65536
                worst = max(worst, abs(error))
            self.assertLessEqual(worst, bound, (amplitude, worst, bound))
            if amplitude == full_scale:
                self.assertLess(worst, full_scale_limit)
        self.assertLess(angle_error_bound(iterations, 16 * 204), 40)


class StoreTest(unittest.TestCase):

    def test_store_saturation(self):
        store = tbc.Store()
        store.set_word(9, (123 << 24) | (tbc.COUNT_MAX - 1))
        self.assertTrue(store.hit(9, -5))
        self.assertEqual(store.word(9), (118 << 24) | tbc.COUNT_MAX)
        self.assertFalse(store.hit(9, 1000))
        self.assertEqual(store.word(9), (118 << 24) | tbc.COUNT_MAX)
        self.assertTrue(store.hit(10, -8192))
        self.assertEqual(tbc.word_sum(store.word(10)), -8192)
        self.assertEqual(tbc.word_count(store.word(10)), 1)

        # through the register map: every strobe to bin 0, which is nearly full
        chip = tbc.Chip()
        chip.write(tbc.STROBE_TARGET, 3)
        chip.write(tbc.COMMAND, tbc.COMMAND_ARM)
        chip.store.set_word(0, tbc.COUNT_MAX - 1)
        for sample in (7, 9, 11):
            chip.strobe(sample, 100, 0)
        self.assertEqual(chip.store.word(0), (7 << 24) | tbc.COUNT_MAX)
        self.assertEqual(chip.read(tbc.STROBE_ACCEPTED), 3)
        self.assertEqual(chip.read(tbc.STATUS), 0x48)


class MomentsTest(unittest.TestCase):

    def test_moments_window(self):
        chip = tbc.Chip()
        chip.write(tbc.MOMENT_WINDOW, 3)
        for i, q in ((-2048, 5), (2047, -7), (-1, 3), (500, 500)):
            chip.strobe(0, i, q)
        chip.write(tbc.COMMAND, tbc.COMMAND_SNAPSHOT)
        values = [chip.read(a) for a in range(tbc.MOMENT_COUNT, tbc.SUM_I_LO + 10)]
        sum_i = (-2048 + 2047 - 1) & ((1 << 48) - 1)
        self.assertEqual(values[0], 3)
        self.assertEqual(values[1:3], [sum_i & 0xFFFFFFFF, sum_i >> 32])
        self.assertEqual(values[5:7], [2048 * 2048 + 2047 * 2047 + 1, 0])
        self.assertEqual(values[9:11], [(-2048 * 5 - 2047 * 7 - 3) & 0xFFFFFFFF, 0xFFFF])

        # the snapshot cleared the accumulators
        chip.strobe(0, 10, 20)
        chip.write(tbc.COMMAND, tbc.COMMAND_SNAPSHOT)
        self.assertEqual([chip.read(a) for a in range(0x21, 0x25)], [1, 10, 0, 20])


class CasesTest(unittest.TestCase):

    def test_cases_current(self):
        for case in gen_cases.CASES:
            result = case.run()
            gen_cases.check(case, result)
            directory = os.path.join(gen_cases.CASES_DIR, case.name)
            for name, text in gen_cases.case_files(result).items():
                with open(os.path.join(directory, name)) as handle:
                    self.assertEqual(handle.read(), text, (case.name, name))


if __name__ == "__main__":
    unittest.main()
