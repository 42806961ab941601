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
