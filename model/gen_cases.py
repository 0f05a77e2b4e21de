#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py             Writes the test cases under tests/cases
# ==============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import callao_model as model
from callao_model import Command

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def clip(value):
    return min(255, max(0, value))


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------
class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.fills = []
        self.blocks = []
        self._run = None

    # stream content
    def add_fill(self, raw=None, weight=None, writes_after=None):
        if raw is None:
            raw = [[self.rng.randrange(256) for _ in range(8)] for _ in range(64)]
        self.fills.append({"raw": raw, "weight": weight, "writes_after": writes_after or {}})
        self._run = None

    def add_block(self, command, lambda_value=None, rows=None, writes_after=None):
        if rows is None:
            rows = [[self.rng.randrange(256) for _ in range(8)] for _ in range(8)]
        self.blocks.append({"command": command, "lambda": lambda_value, "rows": rows,
                            "writes_after": writes_after or {}})
        self._run = None

    def commands(self):
        return [block["command"] for block in self.blocks]

    def add_needed_fills(self, weight_for=None):
        """Append random column fills until the commands are satisfied."""
        needed = model.fills_needed(self.commands())
        while len(self.fills) < needed:
            weight = weight_for(len(self.fills)) if weight_for else None
            self.add_fill(weight=weight)

    def reference_events(self):
        events = []
        for fill in self.fills:
            if fill["weight"] is not None:
                events.append(("write", model.WEIGHT_ADDRESS, fill["weight"]))
            for row in range(64):
                events.append(("beat", model.word_of(fill["raw"][row])))
                for data in fill["writes_after"].get(row, []):
                    events.append(("write", model.WEIGHT_ADDRESS, data))
        return events

    def block_events(self):
        events = []
        for block in self.blocks:
            if block["lambda"] is not None:
                events.append(("write", model.LAMBDA_ADDRESS, block["lambda"]))
            events.append(("beat", block["command"].pack()))
            for row in range(8):
                events.append(("beat", model.word_of(block["rows"][row])))
                for data in block["writes_after"].get(row, []):
                    events.append(("write", model.LAMBDA_ADDRESS, data))
        return events

    def run(self):
        if self._run is None:
            self._run = model.CaseRun(self.reference_events(), self.block_events())
        return self._run

    # region access for block b, in region coordinates
    def view(self, b, copy):
        raw, weighted = self.run().regions(b)
        return raw if copy == 0 else weighted

    def locate(self, b, x, y):
        command = self.blocks[b]["command"]
        fill = self.run().columns[b][x // 8]
        return fill, (command.org_row + y) % 64, x % 8

    def paint(self, b, dx, dy, patch):
        run = self.run()
        targets = []
        for i, line in enumerate(patch):
            for j, value in enumerate(line):
                targets.append((self.locate(b, dx + j, dy + i), value))
        for (fill, row, sample), value in targets:
            self.fills[fill]["raw"][row][sample] = value
        self._run = None
        return [t[0] for t in targets]

    def fill_region(self, b, value_of):
        """Set every raw sample of block b's region from value_of(x, y)."""
        for y in range(model.REGION_ROWS):
            for x in range(model.REGION_COLUMNS):
                fill, row, sample = self.locate(b, x, y)
                self.fills[fill]["raw"][row][sample] = value_of(x, y)
        self._run = None

    def plant(self, b, copy, dx, dy, noise=0):
        source = self.view(b, copy)
        rows = [[clip(source[dy + i][dx + j] + self.rng.randint(-noise, noise))
                 for j in range(8)] for i in range(8)]
        self.blocks[b]["rows"] = rows
        self._run = None

    def set_rows(self, b, rows):
        self.blocks[b]["rows"] = rows
        self._run = None

    def results(self):
        return self.run().results()

    def write(self, results=None):
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        if results is None:
            results = self.results()
        model.write_stream_file(os.path.join(directory, "ref.hex"), self.reference_events())
        model.write_stream_file(os.path.join(directory, "blk.hex"), self.block_events())
        model.write_result_file(os.path.join(directory, "res.hex"), results)
        cycles = model.estimate_cycles(self.commands(), len(self.fills))
        return {
            "name": self.name,
            "blocks": len(self.blocks),
            "fills": len(self.fills),
            "cycles": cycles,
            "per_block": cycles / len(self.blocks),
        }


def realistic_weight(rng):
    d = rng.randrange(8)
    w = max(-128, min(127, round((1 << d) * rng.uniform(0.6, 1.4))))
    o = rng.randint(-24, 24)
    return model.weight_register(w, o, d)


def near_vector(rng, org, offset, spread):
    return 4 * (org + offset) + rng.randint(-spread, spread)


# ------------------------------------------------------------------------------
# workload: one block row advancing a word column a block, then a new row
# ------------------------------------------------------------------------------
def workload():
    case = CaseBuilder("workload", 1001)
    rng = case.rng
    row_a = 30
    row_b = 6

    for n in range(row_a):
        release = 9 if n == row_a - 1 else 1
        case.add_block(Command(org_col=n % 16, org_row=rng.randrange(64), release=release))
    first_b = (row_a - 1 + 9) % 16
    for k in range(row_b):
        case.add_block(Command(org_col=(first_b + k) % 16, org_row=rng.randrange(64), release=1))

    def weight_for(index):
        if index == 0 or rng.random() < 0.3:
            return realistic_weight(rng)
        return None
    case.add_needed_fills(weight_for)

    # one weight write inside a column, which takes effect from the next one
    case.fills[20]["writes_after"][31] = [realistic_weight(rng)]
    case.fills[21]["weight"] = None

    # vectors, lambda and content
    lambdas = [0, 1, 7, 16, 40, 100, 256, 700, 1500, 2900, 4095]
    for b, block in enumerate(case.blocks):
        command = block["command"]
        command.org_mvx = rng.randint(-400, 400)
        command.org_mvy = rng.randint(-120, 120)
        if b == 0 or rng.random() < 0.5:
            block["lambda"] = rng.choice(lambdas)
        kind = rng.random()
        dx = rng.randrange(64)
        dy = rng.randrange(32)
        if rng.random() < 0.7:
            command.pmvx = near_vector(rng, command.org_mvx, dx, 10)
            command.pmvy = near_vector(rng, command.org_mvy, dy, 10)
        else:
            command.pmvx = rng.randint(-4096, 4095)
            command.pmvy = rng.randint(-4096, 4095)
        if kind < 0.4:
            case.plant(b, 0, dx, dy, noise=rng.randint(0, 5))
        elif kind < 0.75:
            case.plant(b, 1, dx, dy, noise=rng.randint(0, 5))
        else:
            case.set_rows(b, [[rng.randrange(256) for _ in range(8)] for _ in range(8)])
    case.blocks[12]["writes_after"][3] = [2222]
    case.blocks[13]["lambda"] = None
    return case.write()


# ------------------------------------------------------------------------------
# row_change: release of the last block of a row against the next row's start
# ------------------------------------------------------------------------------
def row_change():
    case = CaseBuilder("row_change", 2002)
    rng = case.rng
    for org in range(6):
        case.add_block(Command(org_col=org, org_row=rng.randrange(64),
                               release=9 if org == 5 else 1), lambda_value=64 if org == 0 else None)
    case.add_block(Command(org_col=14, org_row=rng.randrange(64), release=1))
    case.add_block(Command(org_col=15, org_row=rng.randrange(64), release=1))
    case.add_block(Command(org_col=0, org_row=rng.randrange(64), release=1))
    case.add_needed_fills(lambda index: realistic_weight(rng) if index % 4 == 0 else None)

    for block in case.blocks:
        command = block["command"]
        command.org_mvx = rng.randint(-100, 100)
        command.org_mvy = rng.randint(-60, 60)
        command.pmvx = rng.randint(-400, 400)
        command.pmvy = rng.randint(-200, 200)

    # The first two blocks of the new row find their best in the refilled
    # columns 5 to 7. The old contents of those columns hold an exact copy of
    # the block, so a start before the refill gives a different result.
    run = case.run()
    targets = {6: (60, rng.randrange(32)), 7: (63, rng.randrange(32))}
    for b, (dx, dy) in targets.items():
        case.plant(b, 0, dx, dy, noise=3)
        command = case.blocks[b]["command"]
        command.pmvx = 4 * (command.org_mvx + dx)
        command.pmvy = 4 * (command.org_mvy + dy)
        new_fills = run.columns[b]
        for i in range(8):
            for j in range(8):
                fill, row, sample = case.locate(b, dx + j, dy + i)
                old = fill - 16
                assert old >= 0 and run.columns[b][(dx + j) // 8] == fill
                case.fills[old]["raw"][row][sample] = case.blocks[b]["rows"][i][j]
        case._run = None

    # the old row finds its own best elsewhere
    for b in range(6):
        case.plant(b, rng.randrange(2), rng.randrange(64), rng.randrange(32), noise=2)
    case.plant(8, 1, rng.randrange(64), rng.randrange(32), noise=2)

    results = case.results()
    for b, (dx, dy) in targets.items():
        assert (results[b].dx, results[b].dy) == (dx, dy), (b, results[b])
    return case.write(results)


# ------------------------------------------------------------------------------
# rate_terms: best in the last passes of a strip, lambda and vectors changing
# ------------------------------------------------------------------------------
def rate_terms():
    case = CaseBuilder("rate_terms", 3003)
    rng = case.rng
    for index in range(16):
        case.add_fill(weight=realistic_weight(rng) if index % 5 == 0 else None)

    lambdas = [4095, 310, 3000, 95, 2048, 720, 4000, 160]
    strips = [3, 0, 1, 2, 3, 2, 1, 3]
    for b in range(8):
        case.add_block(Command(org_col=rng.randrange(16), org_row=rng.randrange(64), release=0,
                               org_mvx=rng.randint(-500, 500), org_mvy=rng.randint(-200, 200)),
                       lambda_value=lambdas[b])

    # a write inside block 4 applies to block 5 only
    case.blocks[4]["writes_after"][3] = [lambdas[5]]
    case.blocks[5]["lambda"] = None

    painted = set()
    plans = []
    for b in range(8):
        command = case.blocks[b]["command"]
        for attempt in range(200):
            command.org_col = rng.randrange(16)
            command.org_row = rng.randrange(64)
            case._run = None
            pattern = [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
            places = []
            for strip in range(4):
                dy = rng.randint(29, 31) if strip == strips[b] else rng.randint(24, 31)
                places.append((16 * strip + rng.randrange(16), dy))
            cells = set()
            for dx, dy in places:
                for i in range(8):
                    for j in range(8):
                        cells.add(case.locate(b, dx + j, dy + i))
            if len(cells) == 256 and not cells & painted:
                break
        else:
            raise RuntimeError("rate_terms: no free place for block %d" % b)
        painted |= cells

        # the winner carries more noise than the others and wins on its rate
        for strip, (dx, dy) in enumerate(places):
            noise = 3 if strip == strips[b] else 2
            patch = [[clip(pattern[i][j] + rng.randint(-noise, noise)) for j in range(8)]
                     for i in range(8)]
            case.paint(b, dx, dy, patch)
        case.set_rows(b, pattern)
        dx, dy = places[strips[b]]
        command.pmvx = 4 * (command.org_mvx + dx) + rng.randint(-1, 1)
        command.pmvy = 4 * (command.org_mvy + dy) + rng.randint(-1, 1)
        plans.append(places)

    results = case.results()
    run = case.run()
    for b, result in enumerate(results):
        assert 24 <= result.dy <= 31, (b, result)
        assert result.dx // 16 == strips[b], (b, result.dx)
        costs, sads = run.costs(b)
        passes = model.pass_results(costs, sads)
        for strip in range(4):
            best = min((p for p in passes if p["strip"] == strip),
                       key=lambda p: (p["cost"], p["ref"], p["dy"], p["dx"]))
            assert 24 <= best["dy"] <= 31, (b, strip, best)
    return case.write(results)


# ------------------------------------------------------------------------------
# weight_change: every shift with extreme weights, and a write while the fill waits
# ------------------------------------------------------------------------------
WEIGHT_PLAN = [
    (0, 1, 127), (1, 1, 127), (2, 1, 127), (3, 1, 127),
    (4, 127, -128), (5, -128, 127), (6, 127, -128), (7, -128, 127),
    (0, -128, 127), (1, 127, -128), (2, 0, 127), (3, -128, -128),
    (4, 1, -128), (5, 127, 127), (6, 0, -128), (7, 1, -128),
    (7, 127, 127), (6, -128, 127),
]


def weight_change():
    case = CaseBuilder("weight_change", 4004)
    rng = case.rng
    for index, (d, w, o) in enumerate(WEIGHT_PLAN):
        case.add_fill(weight=model.weight_register(w, o, d))

    # a write inside column 3 applies from column 4 on, which has no write of its own
    d, w, o = WEIGHT_PLAN[4]
    case.fills[3]["writes_after"][17] = [model.weight_register(w, o, d)]
    case.fills[4]["weight"] = None

    # org, release, target column, window row of the target's top, copy
    plan = [
        (1, 0, 1, None, 1),
        (7, 0, 7, None, 1),
        (0, 2, 0, None, 1),
        (9, 0, 0, 0, 1),
        (12, 0, 1, 56, 1),
        (2, 0, 2, None, 1),
        (3, 0, 3, None, 1),
        (4, 0, 4, None, 1),
        (5, 0, 5, None, 1),
        (6, 0, 6, None, 1),
        (10, 0, 13, None, 0),
    ]
    for org, release, _, _, _ in plan:
        case.add_block(Command(org_col=org, org_row=rng.randrange(64), release=release,
                               org_mvx=rng.randint(-64, 64), org_mvy=rng.randint(-32, 32)),
                       lambda_value=rng.choice([0, 20, 60]))
    assert model.fills_needed(case.commands()) == len(case.fills)

    for b, (org, _, column, top, copy) in enumerate(plan):
        command = case.blocks[b]["command"]
        dx = 8 * ((column - org) % 16)
        if top is None:
            dy = rng.randrange(32)
        else:
            dy = rng.randrange(32)
            command.org_row = (top - dy) % 64
        case.plant(b, copy, dx, dy, noise=2)
        command.pmvx = 4 * (command.org_mvx + dx) + rng.randint(-8, 8)
        command.pmvy = 4 * (command.org_mvy + dy) + rng.randint(-8, 8)

    # blocks 3 and 4 must read the refilled columns 0 and 1
    run = case.run()
    assert run.columns[3][7] == 16 and run.columns[4][5] == 17
    results = case.results()
    for b, (org, _, column, top, copy) in enumerate(plan):
        assert results[b].dx // 8 == (column - org) % 16 and results[b].ref == copy, (b, results[b])
    return case.write(results)


# ------------------------------------------------------------------------------
# ties: flat content, equal costs everywhere
# ------------------------------------------------------------------------------
def fresh_windows(case, count):
    """Blocks k at column 9k, each releasing its nine columns, so every block
    reads nine column fills of its own."""
    for k in range(count):
        case.add_block(Command(org_col=(9 * k) % 16, org_row=case.rng.randrange(64), release=9))
    for k in range(model.fills_needed(case.commands())):
        case.add_fill()
    run = case.run()
    for k in range(count):
        assert run.columns[k] == list(range(9 * k, 9 * k + 9)), run.columns[k]


def set_block_weight(case, b, register):
    for k in range(9):
        case.fills[9 * b + k]["weight"] = register if k == 0 else None


IDENTITY = model.weight_register(1, 0, 0)


def ties():
    case = CaseBuilder("ties", 5005)
    rng = case.rng
    fresh_windows(case, 5)
    flat = [[77] * 8 for _ in range(8)]

    # t0: everything equal, lambda 0
    set_block_weight(case, 0, IDENTITY)
    case.fill_region(0, lambda x, y: 77)
    case.blocks[0]["lambda"] = 0
    case.set_rows(0, flat)

    # t1: ref 0 at a late position against ref 1 everywhere
    set_block_weight(case, 1, model.weight_register(0, 77, 0))
    case.blocks[1]["lambda"] = 0
    case.set_rows(1, flat)
    case.paint(1, 37, 22, flat)

    # t2: equal flat patches, the least dy wins before the least dx
    set_block_weight(case, 2, IDENTITY)
    case.blocks[2]["lambda"] = 0
    case.set_rows(2, [[200] * 8 for _ in range(8)])
    for dx, dy in ((5, 9), (50, 4), (17, 4), (13, 4)):
        case.paint(2, dx, dy, [[200] * 8 for _ in range(8)])

    # t3: flat content, rate decides, two equal rates in each direction
    set_block_weight(case, 3, IDENTITY)
    case.fill_region(3, lambda x, y: 77)
    case.blocks[3]["lambda"] = 16
    case.set_rows(3, flat)

    # t4: flat content, lambda 1 rounds small rates to equal costs
    set_block_weight(case, 4, IDENTITY)
    case.fill_region(4, lambda x, y: 120)
    case.blocks[4]["lambda"] = 1
    case.set_rows(4, [[120] * 8 for _ in range(8)])

    for b, block in enumerate(case.blocks):
        command = block["command"]
        command.org_mvx = rng.randint(-200, 200)
        command.org_mvy = rng.randint(-100, 100)
        command.pmvx = rng.randint(-1000, 1000)
        command.pmvy = rng.randint(-1000, 1000)
    c3 = case.blocks[3]["command"]
    c3.pmvx = 4 * (c3.org_mvx + 20) + 2
    c3.pmvy = 4 * (c3.org_mvy + 10) + 2
    c4 = case.blocks[4]["command"]
    c4.pmvx = 4 * (c4.org_mvx + 40)
    c4.pmvy = 4 * (c4.org_mvy + 20) - 2

    results = case.results()
    expected = [
        (0, 0, 0, 0, 0),
        (0, 0, 0, 37, 22),
        (0, 0, 0, 13, 4),
        (11, 0, 0, 20, 10),
    ]
    for b, (cost, sad, ref, dx, dy) in enumerate(expected):
        r = results[b]
        assert (r.cost, r.sad, r.ref, r.dx, r.dy) == (cost, sad, ref, dx, dy), (b, r)
    r = results[4]
    assert (r.cost, r.ref, r.dx, r.dy) == (0, 0, 40, 19), r
    return case.write(results)


# ------------------------------------------------------------------------------
# extremes: largest lambda, vectors and differences
# ------------------------------------------------------------------------------
def extremes():
    case = CaseBuilder("extremes", 6006)
    rng = case.rng
    fresh_windows(case, 5)
    case.blocks[1]["command"].org_row = 63
    case.blocks[3]["command"].org_row = 40

    # e0: all 255 against all 0, every candidate at the largest rate
    set_block_weight(case, 0, IDENTITY)
    case.fill_region(0, lambda x, y: 255)
    case.set_rows(0, [[0] * 8 for _ in range(8)])
    case.blocks[0]["lambda"] = 0xFFFFFFFF
    c = case.blocks[0]["command"]
    c.org_mvx, c.org_mvy, c.pmvx, c.pmvy = 2047, 2047, -4096, -4096

    # e1: all 0 against all 255, most negative vectors
    set_block_weight(case, 1, model.weight_register(127, -128, 0) | 0xFFF80000)
    case.fill_region(1, lambda x, y: 0)
    case.set_rows(1, [[255] * 8 for _ in range(8)])
    c = case.blocks[1]["command"]
    c.org_mvx, c.org_mvy, c.pmvx, c.pmvy = -2048, -2048, 4095, 4095

    # e2: exact copy at the far corner, largest vector in the result
    set_block_weight(case, 2, model.weight_register(-128, 127, 0))
    c = case.blocks[2]["command"]
    c.org_mvx, c.org_mvy, c.pmvx, c.pmvy = 2047, 2047, 4095, 4095
    case.plant(2, 0, 63, 31, noise=0)

    # e3: samples only 0 or 255, weighted copy, most negative corner
    set_block_weight(case, 3, model.weight_register(127, -128, 7))
    case.fill_region(3, lambda x, y: rng.choice((0, 255)))
    case.blocks[3]["lambda"] = 4095
    c = case.blocks[3]["command"]
    c.org_mvx, c.org_mvy, c.pmvx, c.pmvy = -2048, -2048, -4096, -4096
    case.plant(3, 1, 0, 0, noise=0)

    # e4: flat content, lambda 4095, predicted vector far outside the range
    set_block_weight(case, 4, IDENTITY)
    case.fill_region(4, lambda x, y: 128)
    case.set_rows(4, [[128] * 8 for _ in range(8)])
    c = case.blocks[4]["command"]
    c.org_mvx, c.org_mvy, c.pmvx, c.pmvy = -16, 1000, -4096, 4095

    results = case.results()
    assert (results[0].cost, results[0].sad, results[0].ref) == (31420, 16320, 0), results[0]
    assert (results[0].mvx, results[0].mvy) == (2047, 2047)
    assert (results[1].cost, results[1].sad, results[1].mvx, results[1].mvy) == (31420, 16320, -2048, -2048), results[1]
    assert (results[2].mvx, results[2].mvy, results[2].sad) == (2110, 2078, 0), results[2]
    assert (results[3].mvx, results[3].mvy, results[3].sad, results[3].ref) == (-2048, -2048, 0, 1), results[3]
    return case.write(results)


# ------------------------------------------------------------------------------
# far_vertical: weighted-copy bests at vertical code lengths of 29 bits
# ------------------------------------------------------------------------------
# lambda, ORG_MVY, PMVY, WEIGHT, dy of the best (None for a random row)
FAR_PLAN = [
    (1, -2048, 4095, (3, 20, 1), None),
    (4095, 2047, -4096, (5, -60, 2), None),
    (100, 2000, -144, (1, -40, 0), 12),
    (2048, -2000, 272, (7, 9, 3), 20),
]


def far_vertical():
    case = CaseBuilder("far_vertical", 9009)
    rng = case.rng
    fresh_windows(case, len(FAR_PLAN))

    places = []
    for b, (lambda_value, org_mvy, pmvy, weight, dy) in enumerate(FAR_PLAN):
        set_block_weight(case, b, model.weight_register(*weight))
        case._run = None
        case.blocks[b]["lambda"] = lambda_value
        command = case.blocks[b]["command"]
        command.org_mvx = rng.randint(-300, 300)
        command.org_mvy = org_mvy
        command.pmvy = pmvy
        dx = rng.randrange(model.SEARCH_COLUMNS)
        dy = rng.randrange(model.SEARCH_ROWS) if dy is None else dy
        command.pmvx = 4 * (command.org_mvx + dx) + rng.randint(-1, 1)
        case.plant(b, 1, dx, dy, noise=0)
        places.append((dx, dy))

    # Blocks 2 and 3 put the best on the first row of |mvd_y| 8,192 or more,
    # next to a row whose code is two bits shorter.
    results = case.results()
    for b, result in enumerate(results):
        command = case.blocks[b]["command"]
        dx, dy = places[b]
        mvd_y = 4 * (command.org_mvy + dy) - command.pmvy
        assert (result.ref, result.sad, result.dx, result.dy) == (1, 0, dx, dy), (b, result)
        assert model.se_len(mvd_y) == 29, (b, mvd_y)
        if b >= 2:
            step = 1 if mvd_y < 0 else -1
            assert abs(mvd_y) == 8192, (b, mvd_y)
            assert model.se_len(mvd_y + 4 * step) == 27, (b, mvd_y)
    return case.write(results)


# ------------------------------------------------------------------------------
# sweep and sweep_swapped: the best placed at every tile, strip column and
# reference, as a close match in one case and a loose one in the other
# ------------------------------------------------------------------------------
SWEEP_SLIDING = 288
SWEEP_FRESH = 8
CLOSE_LIMIT = 1024

# chance of each size of difference: none, 1 to 3, 4 to 15, 16 to 63, 64 to 127
NOISE_PROFILES = [
    (0.10, 0.30, 0.40, 0.20, 0.00),
    (0.10, 0.30, 0.35, 0.20, 0.05),
    (0.05, 0.20, 0.30, 0.35, 0.10),
    (0.15, 0.15, 0.15, 0.40, 0.15),
]
CLOSE_PROFILES = [0, 0, 1]
LOOSE_PROFILES = [1, 2, 3]
NOISE_RANGES = [(0, 0), (1, 3), (4, 15), (16, 63), (64, 127)]

SWEEP_LAMBDAS = [0, 1, 2, 7, 15, 16, 17, 31, 100, 255, 256, 511, 1000, 2047, 2048, 3000, 4095]


def noisy_patch(rng, patch, profile):
    rows = []
    for line in patch:
        out = []
        for value in line:
            pick = rng.random()
            for share, (low, high) in zip(profile, NOISE_RANGES):
                if pick < share:
                    break
                pick -= share
            size = rng.randint(low, high)
            out.append(clip(value + (size if rng.random() < 0.5 else -size)))
        rows.append(out)
    return rows


def sweep_lambda(rng):
    if rng.random() < 0.5:
        return rng.choice(SWEEP_LAMBDAS)
    return rng.randrange(4096)


def predicted(rng, vector, spread):
    return max(-4096, min(4095, 4 * vector + rng.randint(-spread, spread)))


def evaluate(command, lambda_value, rows, region):
    block = model.Block(0, command, lambda_value)
    block.rows = rows
    costs, sads = model.candidate_costs(block, *region)
    best = model.best_candidate(costs, sads, command)
    runner_up = min(costs[ref][dy][dx] for ref in (0, 1) for dy in range(32) for dx in range(64)
                    if (ref, dy, dx) != (best.ref, best.dy, best.dx))
    return best, runner_up - best.cost


def sweep_case(name, seed, parity):
    """A best with SAD below CLOSE_LIMIT for the targets whose tile, column and
    reference add up to parity (mod 2), at or above it for the others."""
    case = CaseBuilder(name, seed)
    rng = case.rng

    # One block row sliding a word column a block, then blocks that each read
    # nine column fills of their own.
    for n in range(SWEEP_SLIDING):
        release = 9 if n == SWEEP_SLIDING - 1 else 1
        case.add_block(Command(org_col=n % 16, org_row=rng.randrange(64), release=release))
    first_fresh = (SWEEP_SLIDING - 1 + 9) % 16
    for k in range(SWEEP_FRESH):
        case.add_block(Command(org_col=(first_fresh + 9 * k) % 16, org_row=rng.randrange(64), release=9))

    def weight_for(index):
        if index == 0 or rng.random() < 0.5:
            return realistic_weight(rng)
        return None
    case.add_needed_fills(weight_for)

    run = case.run()
    readers = {}
    for b, columns in enumerate(run.columns):
        for fill in columns:
            readers.setdefault(fill, []).append(b)

    # targets: every tile, strip column and reference once, then some again
    targets = [(tile, column, ref) for tile in range(8) for column in range(16) for ref in range(2)]
    rng.shuffle(targets)
    while len(targets) < SWEEP_SLIDING:
        targets.append((rng.randrange(8), rng.randrange(16), rng.randrange(2)))

    # Fresh blocks: the block sits near one end of the sample range, the
    # region near the other, and the target patch in between, so that the best
    # has a large SAD and every other position a larger one. The offset in
    # the weights moves the other copy further away.
    fresh_plans = []
    fresh_sizes = [20, 45, 70, 100, 130, 150, 170, 200]
    fresh_refs = [1, 0, 1, 0, 1, 1, 0, 0]
    for k in range(SWEEP_FRESH):
        b = SWEEP_SLIDING + k
        tile, column, ref = rng.randrange(8), rng.randrange(16), fresh_refs[k]
        dx = 16 * rng.randrange(4) + column
        dy = 8 * rng.randrange(4) + tile
        high = k % 2 == 0
        size = fresh_sizes[k]
        offset = rng.randint(25, 45)
        sign = -1 if high else 1
        fills = run.columns[b]
        assert all(readers[f] == [b] for f in fills), (b, fills)
        shift = -sign * offset if ref == 1 else sign * offset
        for f in fills:
            case.fills[f]["weight"] = model.weight_register(1, shift, 0)
        rows = [[rng.randint(225, 255) if high else rng.randint(0, 30) for _ in range(8)]
                for _ in range(8)]
        case.fill_region(b, lambda x, y: rng.randint(0, 30) if high else rng.randint(225, 255))
        spread = size // 3
        patch = []
        for i in range(8):
            line = []
            for j in range(8):
                distance = size + rng.randint(-spread, spread)
                if ref == 1:
                    distance += offset
                line.append(clip(rows[i][j] + sign * distance))
            patch.append(line)
        case.paint(b, dx, dy, patch)
        case.set_rows(b, rows)
        fresh_plans.append((b, dx, dy, ref))

    run = case.run()
    lambda_value = 0
    plans = []
    for b in range(SWEEP_SLIDING + SWEEP_FRESH):
        command = case.blocks[b]["command"]
        raw, weighted = run.regions(b)
        region = (raw, weighted)
        if b < SWEEP_SLIDING:
            tile, column, ref = targets[b]
            if b < 256:
                close = (tile + column + ref) % 2 == parity
            else:
                close = rng.random() < 0.5
            profiles = CLOSE_PROFILES if close else LOOSE_PROFILES
            keep_lambda = b > 0 and rng.random() < 0.15
            rows = None
            for attempt in range(120):
                dx = 16 * rng.randrange(4) + column
                dy = 8 * rng.randrange(4) + tile
                block_lambda = lambda_value if keep_lambda and attempt < 20 else sweep_lambda(rng)
                if attempt >= 40:
                    block_lambda = min(block_lambda, 255)
                profile = NOISE_PROFILES[rng.choice(profiles)]
                command.org_mvx = rng.randint(-2048, 2047)
                command.org_mvy = rng.randint(-2048, 2047)
                spread = rng.choice((0, 3, 12, 40, 200))
                command.pmvx = predicted(rng, command.org_mvx + dx, spread)
                command.pmvy = predicted(rng, command.org_mvy + dy, spread)
                source = region[ref]
                patch = [source[dy + i][dx:dx + 8] for i in range(8)]
                rows = noisy_patch(rng, patch, profile)
                best, margin = evaluate(command, block_lambda, rows, region)
                if (best.dx, best.dy, best.ref) == (dx, dy, ref) and best.sad > 0 and margin >= 64 \
                        and (best.sad < CLOSE_LIMIT) == close:
                    break
            else:
                raise RuntimeError("%s: no plant for block %d at %s" % (name, b, targets[b]))
        else:
            _, dx, dy, ref = fresh_plans[b - SWEEP_SLIDING]
            rows = case.blocks[b]["rows"]
            for attempt in range(80):
                block_lambda = rng.randrange(600) if attempt < 40 else 0
                command.org_mvx = rng.randint(-2048, 2047)
                command.org_mvy = rng.randint(-2048, 2047)
                command.pmvx = predicted(rng, command.org_mvx + dx, 6)
                command.pmvy = predicted(rng, command.org_mvy + dy, 6)
                best, margin = evaluate(command, block_lambda, rows, region)
                if (best.dx, best.dy, best.ref) == (dx, dy, ref) and margin >= 64:
                    break
            else:
                raise RuntimeError("%s: no plant for fresh block %d" % (name, b))
        case.blocks[b]["rows"] = rows
        case.blocks[b]["lambda"] = None if block_lambda == lambda_value and b > 0 else block_lambda
        lambda_value = block_lambda
        plans.append((dx, dy, ref))
    case._run = None

    results = case.results()
    covered = set()
    for b, (result, (dx, dy, ref)) in enumerate(zip(results, plans)):
        assert (result.dx, result.dy, result.ref) == (dx, dy, ref), (b, result, dx, dy, ref)
        if b < 256:
            close = (dy % 8 + dx % 16 + ref) % 2 == parity
            assert (result.sad < CLOSE_LIMIT) == close, (b, result)
        covered.add((dy % 8, dx % 16, ref))
    assert len(covered) == 256
    assert sum(1 for r in results[SWEEP_SLIDING:] if r.sad >= 8192) >= 3
    return case.write(results)


def sweep():
    return sweep_case("sweep", 7007, 0)


def sweep_swapped():
    return sweep_case("sweep_swapped", 8008, 1)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
GENERATORS = [workload, row_change, rate_terms, weight_change, ties, extremes, far_vertical, sweep,
              sweep_swapped]


def main(arguments):
    chosen = [g for g in GENERATORS if not arguments or g.__name__ in arguments]
    for generator in chosen:
        summary = generator()
        print("%-14s %3d blocks %3d column fills  about %6d cycles, %6.1f a block"
              % (summary["name"], summary["blocks"], summary["fills"],
                 summary["cycles"], summary["per_block"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
