# ==============================================================================
# test_model.py            Hand-worked checks of the reference model
# ==============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import callao_model as model
from callao_model import Command, Result

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class Arithmetic(unittest.TestCase):
    def test_se_len(self):
        figures = {0: 1, 1: 3, -1: 3, 2: 5, -3: 5, 4: 7, -4: 7, 8: 9, -7: 7,
                   12536: 29, -12287: 29}
        for value, length in figures.items():
            self.assertEqual(model.se_len(value), length, value)

    def test_weight_each_shift(self):
        # sample, w, o, d, weighted
        figures = [
            (100, 2, -50, 0, 150),
            (5, -3, 10, 1, 3),
            (7, -1, 3, 2, 1),
            (13, 5, 0, 3, 8),
            (3, -128, 127, 4, 103),
            (50, 21, 100, 5, 133),
            (17, -128, 127, 6, 93),
            (255, 127, -128, 7, 125),
            (255, 127, 127, 0, 255),
            (255, -128, -128, 0, 0),
        ]
        for sample, w, o, d, weighted in figures:
            self.assertEqual(model.weight_sample(sample, w, o, d), weighted, (sample, w, o, d))

    def test_weight_register(self):
        self.assertEqual(model.weight_fields(0x0005807F), (127, -128, 5))
        self.assertEqual(model.weight_fields(model.WEIGHT_RESET), (1, 0, 0))

    def test_cost(self):
        # mvd_x = 4*(3+5) - 30 = 2, mvd_y = 4*(-2+7) + 3 = 23, ref 1
        bits = model.se_len(2) + model.se_len(23) + model.reference_bits(1)
        self.assertEqual(bits, 19)
        self.assertEqual(model.candidate_cost(250, 100, bits), 369)
        self.assertEqual(model.candidate_cost(16320, 4095, 61), 31932)
        self.assertEqual(model.candidate_cost(10, 4095, 5000), model.COST_LIMIT)

    def test_rate_rounding(self):
        self.assertEqual(model.rate_term(24, 3), 5)
        self.assertEqual(model.rate_term(23, 3), 4)
        self.assertEqual(model.rate_term(8, 1), 1)


class Beats(unittest.TestCase):
    def test_command_beat(self):
        command = Command(org_col=5, org_row=63, release=9, org_mvx=-2048, org_mvy=2047,
                          pmvx=-4096, pmvy=4095)
        self.assertEqual(command.pack(), 0x7FFC001FFE0027F5)
        self.assertEqual(vars(Command.unpack(0x7FFC001FFE0027F5)), vars(command))

    def test_result_beat(self):
        result = Result(31420, 16320, 0, -2048, -2048)
        self.assertEqual(result.pack(), 0x1800C003FC007ABC)


class Ownership(unittest.TestCase):
    def row_change(self):
        commands = [Command(org_col=c, release=1) for c in range(5)]
        commands.append(Command(org_col=5, release=9))
        commands.append(Command(org_col=14, release=1))
        return commands

    def test_new_row_reads_refilled_columns(self):
        columns = model.assign_columns(self.row_change())
        self.assertEqual(columns[6], [14, 15, 16, 17, 18, 19, 20, 21, 22])
        self.assertEqual(model.fills_needed(self.row_change()), 23)

    def test_deadlock_is_refused(self):
        commands = [Command(org_col=0, release=0)]
        with self.assertRaises(model.StreamError):
            model.assign_columns(commands, 17)
        with self.assertRaises(model.StreamError):
            model.assign_columns([Command(org_col=0, release=10)], 16)


class Search(unittest.TestCase):
    def test_against_direct_sum(self):
        rng = random.Random(7)
        command = Command(org_col=13, org_row=50, org_mvx=-9, org_mvy=4, pmvx=17, pmvy=-30)
        fills = []
        for index in range(16):
            fill = model.ColumnFill(index, model.weight_register(rng.randint(-128, 127),
                                                                 rng.randint(-128, 127),
                                                                 rng.randrange(8)))
            fill.raw = [[rng.randrange(256) for _ in range(8)] for _ in range(64)]
            fills.append(fill)
        block = model.Block(0, command, 300)
        block.rows = [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
        columns = model.assign_columns([command], 16)[0]
        raw = model.region_samples(command, fills, columns, 0)
        weighted = model.region_samples(command, fills, columns, 1)
        costs, sads = model.candidate_costs(block, raw, weighted)
        result = model.best_candidate(costs, sads, command)

        def sample(copy, x, y):
            fill = fills[(13 + x // 8) % 16]
            row = (50 + y) % 64
            source = fill.raw if copy == 0 else fill.weighted()
            return source[row][x % 8]

        best = None
        for ref in (0, 1):
            for dy in range(32):
                for dx in range(64):
                    sad = sum(abs(block.rows[i][j] - sample(ref, dx + j, dy + i))
                              for i in range(8) for j in range(8))
                    bits = (model.se_len(4 * (-9 + dx) - 17) + model.se_len(4 * (4 + dy) + 30)
                            + (1 if ref == 0 else 3))
                    cost = min((1 << 20) - 1, sad + ((300 * bits + 8) >> 4))
                    key = (cost, ref, dy, dx, sad)
                    if best is None or key < best:
                        best = key
        self.assertEqual((result.cost, result.ref, result.dy, result.dx, result.sad), best)


class CaseFiles(unittest.TestCase):
    def test_cases_match_model(self):
        names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
        names = [n for n in names if os.path.isdir(os.path.join(CASES, n))]
        self.assertTrue(names, "no cases under tests/cases")
        for name in names:
            self.assertEqual(model.check_case(os.path.join(CASES, name)), 0, name)


if __name__ == "__main__":
    unittest.main()
