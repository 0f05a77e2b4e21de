#!/usr/bin/env python3
# ==============================================================================
# callao_model.py          Bit-exact reference model of callao_ime
# ==============================================================================

import os
import sys

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
CANDIDATES = 16
STRIPS = 4
SEARCH_COLUMNS = STRIPS * CANDIDATES
SEARCH_ROWS = 32
BLOCK_SIZE = 8
REGION_COLUMNS = SEARCH_COLUMNS + BLOCK_SIZE - 1
REGION_ROWS = SEARCH_ROWS + BLOCK_SIZE - 1
WORD_SAMPLES = 8
WINDOW_COLUMNS = 16
WINDOW_ROWS = 64
REGION_WORDS = 9
STRIP_ROWS = REGION_ROWS
BLOCK_CYCLES = STRIPS * STRIP_ROWS
RESULT_LATENCY = 11
COST_LIMIT = (1 << 20) - 1

LAMBDA_ADDRESS = 0x00
WEIGHT_ADDRESS = 0x04
STATUS_ADDRESS = 0x08
LAMBDA_RESET = 0x00000000
WEIGHT_RESET = 0x00000001


class StreamError(Exception):
    pass


# ------------------------------------------------------------------------------
# Field packing
# ------------------------------------------------------------------------------
def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_field(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError("%d does not fit %d bits" % (value, width))
    return value & ((1 << width) - 1)


def bytes_of(word):
    return [(word >> (8 * j)) & 0xFF for j in range(WORD_SAMPLES)]


def word_of(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * j)
    return word


# ------------------------------------------------------------------------------
# Weighting
# ------------------------------------------------------------------------------
def weight_fields(register):
    w = to_signed(register, 8)
    o = to_signed(register >> 8, 8)
    d = (register >> 16) & 0x7
    return w, o, d


def weight_register(w, o, d):
    return to_field(w, 8) | (to_field(o, 8) << 8) | ((d & 0x7) << 16)


def weight_sample(sample, w, o, d):
    product = sample * w
    if d > 0:
        product = (product + (1 << (d - 1))) >> d
    return min(255, max(0, product + o))


# ------------------------------------------------------------------------------
# Rate and cost
# ------------------------------------------------------------------------------
def se_len(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def reference_bits(ref):
    return 1 if ref == 0 else 3


def rate_term(lambda_value, bits):
    return (lambda_value * bits + 8) >> 4


def candidate_cost(sad, lambda_value, bits):
    return min(COST_LIMIT, sad + rate_term(lambda_value, bits))


# ------------------------------------------------------------------------------
# Command and result beats
# ------------------------------------------------------------------------------
class Command:
    LAYOUT = (
        ("org_col", 0, 4, False),
        ("org_row", 4, 6, False),
        ("release", 10, 4, False),
        ("org_mvx", 14, 12, True),
        ("org_mvy", 26, 12, True),
        ("pmvx", 38, 13, True),
        ("pmvy", 51, 13, True),
    )

    def __init__(self, org_col=0, org_row=0, release=0, org_mvx=0, org_mvy=0,
                 pmvx=0, pmvy=0):
        self.org_col = org_col
        self.org_row = org_row
        self.release = release
        self.org_mvx = org_mvx
        self.org_mvy = org_mvy
        self.pmvx = pmvx
        self.pmvy = pmvy

    def pack(self):
        word = 0
        for name, low, width, signed in self.LAYOUT:
            value = getattr(self, name)
            if signed:
                value = to_field(value, width)
            elif not 0 <= value < (1 << width):
                raise ValueError("%s = %d out of range" % (name, value))
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        fields = {}
        for name, low, width, signed in cls.LAYOUT:
            value = (word >> low) & ((1 << width) - 1)
            fields[name] = to_signed(value, width) if signed else value
        return cls(**fields)

    def word_columns(self):
        return [(self.org_col + k) % WINDOW_COLUMNS for k in range(REGION_WORDS)]

    def released_columns(self):
        return [(self.org_col + k) % WINDOW_COLUMNS for k in range(self.release)]


class Result:
    def __init__(self, cost, sad, ref, mvx, mvy, dx=None, dy=None):
        self.cost = cost
        self.sad = sad
        self.ref = ref
        self.mvx = mvx
        self.mvy = mvy
        self.dx = dx
        self.dy = dy

    def pack(self):
        return (self.cost
                | (self.sad << 20)
                | (self.ref << 34)
                | (to_field(self.mvx, 13) << 35)
                | (to_field(self.mvy, 13) << 48))

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFFF, (word >> 20) & 0x3FFF, (word >> 34) & 1,
                   to_signed(word >> 35, 13), to_signed(word >> 48, 13))

    def __repr__(self):
        return "Result(cost=%d sad=%d ref=%d mv=(%d,%d))" % (
            self.cost, self.sad, self.ref, self.mvx, self.mvy)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------
END_OF_STREAM = "F" * 20
END_OF_RESULTS = "F" * 16


def format_beat(data):
    return "0000" + "%016X" % data


def format_write(address, data):
    return "1%03X" % (address & 0xFFF) + "00000000" + "%08X" % (data & 0xFFFFFFFF)


def write_stream_file(path, events):
    lines = []
    for event in events:
        if event[0] == "beat":
            lines.append(format_beat(event[1]))
        else:
            lines.append(format_write(event[1], event[2]))
    lines.append(END_OF_STREAM)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_stream_file(path):
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if len(line) != 20:
                raise StreamError("%s:%d: expected 20 hex digits" % (path, number))
            kind = line[0].upper()
            if kind == "F":
                return events
            if kind == "0":
                events.append(("beat", int(line[4:], 16)))
            elif kind == "1":
                events.append(("write", int(line[1:4], 16), int(line[12:], 16)))
            else:
                raise StreamError("%s:%d: unknown kind %s" % (path, number, kind))
    raise StreamError("%s: no end line" % path)


def write_result_file(path, results):
    lines = ["%016X" % result.pack() for result in results]
    lines.append(END_OF_RESULTS)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_result_file(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == END_OF_RESULTS:
                return words
            words.append(int(line, 16))
    raise StreamError("%s: no end line" % path)


# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------
class Registers:
    def __init__(self):
        self.lambda_value = LAMBDA_RESET
        self.weight = WEIGHT_RESET

    def write(self, address, data):
        address &= 0xFC
        if address == LAMBDA_ADDRESS:
            self.lambda_value = data & 0xFFF
        elif address == WEIGHT_ADDRESS:
            self.weight = data & 0x7FFFF


# ------------------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------------------
class ColumnFill:
    def __init__(self, index, weight):
        self.index = index
        self.column = index % WINDOW_COLUMNS
        self.weight = weight
        self.raw = []
        self._weighted = None

    def weighted(self):
        if self._weighted is None:
            w, o, d = weight_fields(self.weight)
            self._weighted = [[weight_sample(s, w, o, d) for s in row] for row in self.raw]
        return self._weighted


class Block:
    def __init__(self, index, command, lambda_value):
        self.index = index
        self.command = command
        self.lambda_value = lambda_value
        self.rows = []


def read_reference_stream(events):
    """Weights are latched at the handshake of row 0 of every column."""
    registers = Registers()
    fills = []
    for event in events:
        if event[0] == "write":
            registers.write(event[1], event[2])
            continue
        if not fills or len(fills[-1].raw) == WINDOW_ROWS:
            fills.append(ColumnFill(len(fills), registers.weight))
        fills[-1].raw.append(bytes_of(event[1]))
    if fills and len(fills[-1].raw) != WINDOW_ROWS:
        raise StreamError("reference stream ends inside column fill %d" % (len(fills) - 1))
    return fills


def read_block_stream(events):
    """Lambda is sampled at the handshake of the command beat."""
    registers = Registers()
    blocks = []
    for event in events:
        if event[0] == "write":
            registers.write(event[1], event[2])
            continue
        if not blocks or len(blocks[-1].rows) == BLOCK_SIZE:
            blocks.append(Block(len(blocks), Command.unpack(event[1]), registers.lambda_value))
        else:
            blocks[-1].rows.append(bytes_of(event[1]))
    if blocks and len(blocks[-1].rows) != BLOCK_SIZE:
        raise StreamError("block stream ends inside block %d" % (len(blocks) - 1))
    return blocks


# ------------------------------------------------------------------------------
# Window ownership
# ------------------------------------------------------------------------------
def assign_columns(commands, fill_count=None):
    """Return, for every block, the fill index held by each of its nine word
    columns when it starts.

    Fills only write EMPTY columns and blocks start only on FILLED ones, so the
    assignment does not depend on timing as long as a block releases only
    columns that it read. A release wider than nine columns could hit a column
    that the fill has not reached yet, so it is refused here.
    With fill_count None the fill is unbounded and the caller learns how many
    column fills the commands need.
    """
    filled = [False] * WINDOW_COLUMNS
    holder = [None] * WINDOW_COLUMNS
    next_fill = 0
    assignment = []
    for command in commands:
        if command.release > REGION_WORDS:
            raise StreamError("block %d releases %d columns, more than it reads"
                              % (len(assignment), command.release))

    while True:
        progress = False

        # fill every column that is EMPTY, in ring order
        while fill_count is None or next_fill < fill_count:
            column = next_fill % WINDOW_COLUMNS
            if filled[column]:
                break
            if fill_count is None and len(assignment) == len(commands):
                break
            filled[column] = True
            holder[column] = next_fill
            next_fill += 1
            progress = True

        # start the next block once its nine columns are FILLED
        if len(assignment) < len(commands):
            command = commands[len(assignment)]
            columns = command.word_columns()
            if all(filled[c] for c in columns):
                assignment.append([holder[c] for c in columns])
                for c in command.released_columns():
                    filled[c] = False
                progress = True

        if not progress:
            break

    if len(assignment) < len(commands):
        block = len(assignment)
        waiting = [c for c in commands[block].word_columns() if not filled[c]]
        raise StreamError("deadlock: block %d waits for columns %s, fill %d waits for column %d"
                          % (block, waiting, next_fill, next_fill % WINDOW_COLUMNS))
    if fill_count is not None and next_fill < fill_count:
        raise StreamError("deadlock: fill %d of %d waits for column %d, which no block releases"
                          % (next_fill, fill_count, next_fill % WINDOW_COLUMNS))
    return assignment


def fills_needed(commands):
    assignment = assign_columns(commands, None)
    return 1 + max(max(columns) for columns in assignment) if assignment else 0


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------
def region_samples(command, fills, columns, copy):
    """39 x 71 samples of one copy (0 raw, 1 weighted) seen by the block."""
    words = [fills[index].raw if copy == 0 else fills[index].weighted() for index in columns]
    region = []
    for y in range(REGION_ROWS):
        row = (command.org_row + y) % WINDOW_ROWS
        line = []
        for word in words:
            line.extend(word[row])
        region.append(line[:REGION_COLUMNS])
    return region


def sad_table(rows, region):
    row_sads = []
    for y in range(REGION_ROWS):
        line = region[y]
        per_block_row = []
        for i in range(BLOCK_SIZE):
            if not 0 <= y - i < SEARCH_ROWS:
                per_block_row.append(None)
                continue
            b0, b1, b2, b3, b4, b5, b6, b7 = rows[i]
            per_block_row.append([
                abs(line[x] - b0) + abs(line[x + 1] - b1) + abs(line[x + 2] - b2)
                + abs(line[x + 3] - b3) + abs(line[x + 4] - b4) + abs(line[x + 5] - b5)
                + abs(line[x + 6] - b6) + abs(line[x + 7] - b7)
                for x in range(SEARCH_COLUMNS)])
        row_sads.append(per_block_row)
    table = []
    for dy in range(SEARCH_ROWS):
        sums = [0] * SEARCH_COLUMNS
        for i in range(BLOCK_SIZE):
            part = row_sads[dy + i][i]
            sums = [a + b for a, b in zip(sums, part)]
        table.append(sums)
    return table


def rate_bits(command):
    bits_x = [se_len(4 * (command.org_mvx + dx) - command.pmvx) for dx in range(SEARCH_COLUMNS)]
    bits_y = [se_len(4 * (command.org_mvy + dy) - command.pmvy) for dy in range(SEARCH_ROWS)]
    return bits_x, bits_y


def candidate_costs(block, raw, weighted):
    """costs[ref][dy][dx] and sads[ref][dy][dx] of all 4,096 candidates."""
    bits_x, bits_y = rate_bits(block.command)
    costs = []
    sads = []
    for ref, region in ((0, raw), (1, weighted)):
        table = sad_table(block.rows, region)
        extra = reference_bits(ref)
        costs.append([[candidate_cost(table[dy][dx], block.lambda_value,
                                      bits_x[dx] + bits_y[dy] + extra)
                       for dx in range(SEARCH_COLUMNS)] for dy in range(SEARCH_ROWS)])
        sads.append(table)
    return costs, sads


def best_candidate(costs, sads, command):
    best = None
    for ref in (0, 1):
        for dy in range(SEARCH_ROWS):
            line = costs[ref][dy]
            for dx in range(SEARCH_COLUMNS):
                key = (line[dx], ref, dy, dx)
                if best is None or key < best:
                    best = key
    cost, ref, dy, dx = best
    return Result(cost, sads[ref][dy][dx], ref, command.org_mvx + dx,
                  command.org_mvy + dy, dx, dy)


def pass_results(costs, sads):
    """Tile passes in the order the tiles finish them: strip, then dy.

    Each pass is the least {cost, ref, dx} of its 16 columns and two copies,
    with dx counted within the strip, as on the tile's best_ outputs.
    """
    passes = []
    for strip in range(STRIPS):
        for dy in range(SEARCH_ROWS):
            best = None
            for ref in (0, 1):
                for column in range(CANDIDATES):
                    dx = CANDIDATES * strip + column
                    key = (costs[ref][dy][dx], ref, column)
                    if best is None or key < best:
                        best = key
            cost, ref, column = best
            passes.append({
                "tile": dy % 8,
                "strip": strip,
                "dy": dy,
                "dx": column,
                "ref": ref,
                "cost": cost,
                "sad": sads[ref][dy][CANDIDATES * strip + column],
            })
    return passes


def tile_terms(block, strip):
    """cfg_bits_x and cfg_mvd_y0 as the top drives them in one strip."""
    command = block.command
    bits_x = [se_len(4 * (command.org_mvx + CANDIDATES * strip + c) - command.pmvx)
              for c in range(CANDIDATES)]
    packed = 0
    for c, bits in enumerate(bits_x):
        packed |= bits << (5 * c)
    return packed, 4 * command.org_mvy - command.pmvy


# ------------------------------------------------------------------------------
# Whole case
# ------------------------------------------------------------------------------
class CaseRun:
    def __init__(self, ref_events, blk_events):
        self.fills = read_reference_stream(ref_events)
        self.blocks = read_block_stream(blk_events)
        self.columns = assign_columns([b.command for b in self.blocks], len(self.fills))

    def regions(self, index):
        block = self.blocks[index]
        columns = self.columns[index]
        return (region_samples(block.command, self.fills, columns, 0),
                region_samples(block.command, self.fills, columns, 1))

    def costs(self, index):
        raw, weighted = self.regions(index)
        return candidate_costs(self.blocks[index], raw, weighted)

    def result(self, index):
        costs, sads = self.costs(index)
        return best_candidate(costs, sads, self.blocks[index].command)

    def results(self):
        return [self.result(index) for index in range(len(self.blocks))]


def estimate_cycles(commands, fill_count, beat_cycles=1):
    """Cycles from the first reference beat to the last result, with the fill
    at one beat every beat_cycles cycles, no bank conflicts and the block and
    result streams never stalled. An estimate only."""
    filled = [False] * WINDOW_COLUMNS
    next_fill = 0
    beats = 0
    block = 0
    busy = 0
    running = None
    last_result = 0
    cycle = 0
    while block < len(commands) or running is not None:
        cycle += 1
        if cycle > 10_000_000:
            raise StreamError("estimate did not finish")

        # one beat of the fill
        if next_fill < fill_count and cycle % beat_cycles == 0:
            column = next_fill % WINDOW_COLUMNS
            if not filled[column]:
                beats += 1
                if beats == WINDOW_ROWS:
                    filled[column] = True
                    next_fill += 1
                    beats = 0

        # search
        if running is not None:
            busy -= 1
            if busy == 0:
                for c in commands[running].released_columns():
                    filled[c] = False
                last_result = cycle + RESULT_LATENCY
                running = None
        if running is None and block < len(commands):
            if all(filled[c] for c in commands[block].word_columns()):
                running = block
                busy = BLOCK_CYCLES
                block += 1
    return last_result


# ------------------------------------------------------------------------------
# Command line: recompute a case and compare with its res.hex
# ------------------------------------------------------------------------------
def check_case(directory, verbose=False):
    ref_events = read_stream_file(os.path.join(directory, "ref.hex"))
    blk_events = read_stream_file(os.path.join(directory, "blk.hex"))
    expected = read_result_file(os.path.join(directory, "res.hex"))
    run = CaseRun(ref_events, blk_events)
    results = run.results()
    errors = 0
    if len(results) != len(expected):
        print("%s: %d results expected, model gives %d" % (directory, len(expected), len(results)))
        errors += 1
    for index, (result, word) in enumerate(zip(results, expected)):
        if result.pack() != word:
            print("%s: block %d: file %016X, model %016X %r"
                  % (directory, index, word, result.pack(), result))
            errors += 1
        elif verbose:
            print("%s: block %d: %016X %r dx=%d dy=%d"
                  % (directory, index, word, result, result.dx, result.dy))
    return errors


def main(arguments):
    verbose = "-v" in arguments
    directories = [a for a in arguments if a != "-v" and os.path.isdir(a)]
    if not directories:
        print("usage: callao_model.py [-v] CASE_DIRECTORY ...")
        return 2
    errors = 0
    for directory in directories:
        errors += check_case(directory, verbose)
    print("%d case(s), %d mismatch(es)" % (len(directories), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
