import itertools
import random
import unittest

import fjc_model as fjc


def run(model, blocks, words=None, syncs=(), configurations=None):
    """Play (samples or None) blocks from edge 0 and return the results of each edge's block, by edge."""
    words = words or {}
    configurations = configurations or {}
    outputs = []
    idle = [(0, 0)] * fjc.SAMPLES
    for edge in range(len(blocks) + fjc.LATENCY + 1):
        if edge in configurations:
            model.configure(*configurations[edge])
        block = blocks[edge] if edge < len(blocks) else None
        word = words.get(edge)
        data, valid = model.step(block or idle, block is not None, 0 if word is None else word,
                                 word is not None, edge in syncs)
        outputs.append(fjc.unpack_out(data) if valid else None)
    return {edge: outputs[edge + fjc.LATENCY] for edge in range(len(blocks)) if blocks[edge] is not None}


class Arithmetic(unittest.TestCase):

    def test_worked_example(self):
        coefficients = fjc.sub_filters(-128, -128, 127, -128)
        self.assertEqual(coefficients, (-128, 65280, 32640, -32640))
        self.assertEqual(fjc.horner(coefficients, 128), (255, 1147, 61))
        self.assertEqual(fjc.interpolate((-128, -128, 127, -128), 128), 15)

    def test_dc_passes_unchanged(self):
        for value in range(-128, 128):
            for mu in range(256):
                self.assertEqual(fjc.interpolate((value,) * 4, mu), value, (value, mu))

    def test_ramp_within_one_lsb(self):
        generator = random.Random(11)
        for _ in range(4000):
            slope = generator.randint(-85, 85)
            if slope >= 0:
                centre = generator.randint(-128 + 2 * slope, 127 - slope)
            else:
                centre = generator.randint(-128 - slope, 127 + 2 * slope)
            taps = tuple(centre + slope * offset for offset in (1, 0, -1, -2))
            self.assertTrue(all(-128 <= tap <= 127 for tap in taps), taps)
            mu = generator.randrange(256)
            exact = centre - slope * mu / 256
            self.assertLessEqual(abs(fjc.interpolate(taps, mu) - exact), 1.0, (taps, mu))

    def test_states_fit_at_full_scale(self):
        peak = [0, 0, 0]
        for taps in itertools.product((-128, 127), repeat=4):
            for mu in range(256):
                states = fjc.horner(fjc.sub_filters(*taps), mu)
                peak = [max(old, abs(state)) for old, state in zip(peak, states)]
        self.assertLessEqual(peak[0], 4 * 255)
        self.assertLessEqual(peak[1], 4 * 287)
        self.assertLessEqual(peak[2], 4 * 160)


class Delay(unittest.TestCase):

    def test_saturation(self):
        cases = [((-512, -512), -256), ((-257, 0), -256), ((-256, 0), -256), ((-255, 0), -255),
                 ((511, 511), 255), ((255, 1), 255), ((255, 0), 255), ((254, 0), 254),
                 ((-100, 40), -60), ((300, -100), 200)]
        for (word, entry), delay in cases:
            self.assertEqual(fjc.form_delay(word, entry), delay, (word, entry))

    def test_split(self):
        self.assertEqual(fjc.split_delay(-256), (-1, 0))
        self.assertEqual(fjc.split_delay(-1), (-1, 255))
        self.assertEqual(fjc.split_delay(0), (0, 0))
        self.assertEqual(fjc.split_delay(255), (0, 255))

    def test_saturation_flag_needs_a_word(self):
        table = [-512] * fjc.TABLE_ENTRIES
        model = fjc.PortModel(table)
        model.configure(1, 0)
        run(model, [None] * 20)
        self.assertFalse(model.sat_seen)
        run(model, [None] * 20, words={0: 0})
        self.assertTrue(model.sat_seen)


class Ports(unittest.TestCase):

    @staticmethod
    def ramp_block(base):
        return [(base + index, -base - index) for index in range(fjc.SAMPLES)]

    def shifts(self, results, base):
        """Output minus input of samples 0 to 46, I part, of a ramp block."""
        return {results[index][0] - (base + index) for index in range(fjc.SAMPLES - 1)}

    def test_delay_word_lead(self):
        model = fjc.PortModel()
        blocks = [None] * 3 + [self.ramp_block(-60)] * 24
        change = 9
        results = run(model, blocks, words={change: -256})
        for edge, result in results.items():
            expected = {1} if edge >= change + fjc.DLY_LEAD else {0}
            self.assertEqual(self.shifts(result, -60), expected, edge)

    def test_sync_lead_and_wrap(self):
        table = [0] * fjc.TABLE_ENTRIES
        table[:fjc.SAMPLES] = [-256] * fjc.SAMPLES
        model = fjc.PortModel(table)
        model.configure(1, 3)
        blocks = [None] * 2 + [self.ramp_block(-60)] * 40
        strobes = (0, 21)
        results = run(model, blocks, syncs=strobes)
        for edge, result in results.items():
            start = max(strobe for strobe in strobes if strobe + fjc.SYNC_LEAD <= edge) if edge >= fjc.SYNC_LEAD else None
            row = None if start is None else (edge - start - fjc.SYNC_LEAD) % 4
            if row is None:
                continue
            self.assertEqual(self.shifts(result, -60), {1} if row == 0 else {0}, edge)

    def rows_seen(self, configuration, change=None):
        """Shift of each block after a strobe on edge 0, with only row 0 of the table set to -256."""
        table = [0] * fjc.TABLE_ENTRIES
        table[:fjc.SAMPLES] = [-256] * fjc.SAMPLES
        model = fjc.PortModel(table)
        model.configure(*configuration)
        blocks = [None] * fjc.SYNC_LEAD + [self.ramp_block(-60)] * 30
        results = run(model, blocks, syncs=(0,), configurations=change)
        return [self.shifts(results[edge], -60) for edge in sorted(results)]

    def test_jitter_enable(self):
        self.assertEqual(self.rows_seen((0, 3)), [{0}] * 30)
        self.assertEqual(self.rows_seen((1, 3)), [{1}, {0}, {0}, {0}] * 7 + [{1}, {0}])

    def test_configuration_taken_at_row_zero(self):
        # the pointer next returns to row 0 at edge 21, so the block at edge 30 is the first to see the change
        self.assertEqual(self.rows_seen((1, 3), {18: (1, 1)}), [{1}, {0}, {0}, {0}] * 5 + [{1}, {0}] * 5)
        self.assertEqual(self.rows_seen((1, 3), {18: (0, 1)}), [{1}, {0}, {0}, {0}] * 5 + [{0}] * 10)
        self.assertEqual(self.rows_seen((0, 3), {18: (1, 1)}), [{0}] * 20 + [{1}, {0}] * 5)

    def test_window_across_blocks(self):
        generator = random.Random(5)
        table = [generator.randint(-300, 300) for _ in range(fjc.TABLE_ENTRIES)]
        model = fjc.PortModel(table)
        model.configure(1, 127)
        count = 5
        blocks = [None] * 10 + [[(-128 + block * fjc.SAMPLES + index, 0) for index in range(fjc.SAMPLES)]
                                for block in range(count)]
        results = run(model, blocks, syncs=(0,))
        for block in range(1, count - 1):
            edge = 10 + block
            row = table[block * fjc.SAMPLES:(block + 1) * fjc.SAMPLES]
            for index in range(fjc.SAMPLES):
                delay = fjc.form_delay(0, row[index])
                exact = -128 + block * fjc.SAMPLES + index - delay / 256
                self.assertLessEqual(abs(results[edge][index][0] - exact), 1.0, (block, index, delay))

    def test_taps_of_invalid_blocks_are_zero(self):
        single = [(50, -50)] * fjc.SAMPLES
        blocks = [None] * 8 + [single, None]
        results = run(fjc.PortModel(), blocks, words={0: 128})
        self.assertEqual(results[8][0], (fjc.interpolate((50, 50, 0, 0), 128), fjc.interpolate((-50, -50, 0, 0), 128)))
        self.assertEqual(results[8][20], (50, -50))
        results = run(fjc.PortModel(), blocks, words={0: -256})
        self.assertEqual(results[8][fjc.SAMPLES - 1], (0, 0))
        self.assertEqual(results[8][20], (50, -50))

    def test_reset_release(self):
        model = fjc.PortModel()
        block = [(7, -7)] * fjc.SAMPLES
        valid = []
        for edge in range(40):
            reset = 5 <= edge < 10
            data, out_valid = model.step(block, 1, 0, 0, 0, rst_n=0 if reset else 1)
            valid.append(out_valid)
        # edges 10 and 11 are ignored after the release, the block at edge 12 is the first taken
        self.assertEqual(valid[:6], [0] * 6)
        self.assertEqual(valid[6:25], [0] * 19)
        self.assertEqual(valid[25:], [1] * 15)
        self.assertEqual(fjc.unpack_out(data)[0], (7, -7))

    def test_sticky_flags(self):
        model = fjc.PortModel()
        idle = [(0, 0)] * fjc.SAMPLES
        model.step(idle, 0, 0, 0, 1)
        self.assertFalse(model.strobe_seen)
        model.clear_sticky(strobe=True)
        model.step(idle, 0, 0, 0, 0)
        self.assertTrue(model.strobe_seen)
        model.clear_sticky(strobe=True)
        model.step(idle, 0, 0, 0, 0)
        self.assertFalse(model.strobe_seen)

if __name__ == "__main__":
    unittest.main()
