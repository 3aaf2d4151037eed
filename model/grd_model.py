#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import sys

# CONSTANTS
MODE_2D = 0
MODE_3D = 1
TILE_SIZE = (64, 16)
LATENCY = (14, 20)
STEPPINGS = ("a0", "b1", "e1", "f0")
# F0 is E1 with parity-protected tile buffers.
LATE_RELEASE_STEPPINGS = ("e1", "f0")
# Cycles from the tile-end word's queue read to the next tile's first read, in the mode of
# the tile that ends: after its last result in A0, after its last bank read in B1. E1 takes
# A0's rule when CFG.LATE_RELEASE is set at the tile-end word, else B1's.
RELEASE = {"a0": (14, 20), "b1": (6, 9)}
IDENTITY = {"a0": 0x4752_4401, "b1": 0x4752_4401, "e1": 0x4752_4402, "f0": 0x4752_4403}
# The top's clamps, which E1's STATUS.SAT sees: slice sum, weighted plane and volume sum.
TOP_CLAMPS = frozenset({"slice_high", "slice_low", "plane_high", "plane_low", "sum_high", "sum_low"})
TILE_BEATS = 1024
LANES = 4
TAPS = 4
TABLE_ROWS = 64
TILE_POINTS = TILE_BEATS * LANES

X_TABLE = 0
YZ_TABLE = 1

TILE_END = 1 << 15
NO_SAMPLE = 1 << 14

OP_TABLE = 0x01
OP_MODE = 0x02
OP_FILL = 0x03
OP_SAMPLE = 0x04
OP_END = 0xFF
RECORD_BITS = 272


class ModelError(Exception):
    pass


# ARITHMETIC
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def weight_sum(a, b, c, residual):
    u = (c * residual) >> 4
    v = ((b + u) * residual) >> 4
    return a + v


def tap_weight(a, b, c, residual):
    return saturate(weight_sum(a, b, c, residual), 16)


def clamp(value, bits, stage, clamps):
    result = saturate(value, bits)
    if result > value:
        clamps.add(stage + "_low")
    elif result < value:
        clamps.add(stage + "_high")
    return result


# COORDINATES
def split_coordinate(coordinate, mode):
    integer_mask = TILE_SIZE[mode] - 1
    integer = (coordinate >> 10) & integer_mask
    fraction = coordinate & 0x3FF
    return integer - 1, fraction >> 4, fraction & 0xF


def point_index(mode, x, y, z):
    if mode == MODE_2D:
        beat = (y >> 2) * 64 + x
    else:
        beat = z * 64 + (y >> 2) * 16 + x
    return beat * LANES + (y & 3)


# TABLES
class WeightTables:
    def __init__(self):
        self.rows = [[None] * TABLE_ROWS, [None] * TABLE_ROWS]

    def write(self, table, row, value):
        self.rows[table][row] = value & ((1 << 256) - 1)

    def coefficients(self, table, row, strict=False):
        value = self.rows[table][row]
        if value is None:
            if strict:
                name = "x" if table == X_TABLE else "y/z"
                raise ModelError(f"{name} table row {row} is read before it is written")
            value = 0
        taps = []
        for tap in range(TAPS):
            field = value >> (64 * tap)
            taps.append((signed(field, 16), signed(field >> 16, 16), signed(field >> 32, 16)))
        return taps


# TILES
@dataclasses.dataclass
class Tile:
    index: int
    buffer: int
    mode: int
    points: list
    written: list
    beats: int
    parity: list = dataclasses.field(default_factory=lambda: [0] * TILE_POINTS)
    length_error: bool = False


@dataclasses.dataclass(frozen=True)
class Result:
    word: int
    tag: int
    i: int
    q: int
    tile: int
    buffer: int
    mode: int
    latency: int
    start: tuple
    out_of_tile: tuple
    clamps: frozenset
    parity_slices: int = 0


def axis_weights(tables, table, coordinate, mode, clamps, strict):
    start, row, residual = split_coordinate(coordinate, mode)
    size = TILE_SIZE[mode]
    weights = []
    for tap, (a, b, c) in enumerate(tables.coefficients(table, row, strict)):
        weight = clamp(weight_sum(a, b, c, residual), 16, "weight", clamps)
        if not 0 <= start + tap < size:
            weight = 0
        weights.append(weight)
    outside = start < 0 or start + TAPS - 1 >= size
    return start, weights, outside


def interpolate(tables, tile, word, strict=False):
    mode = tile.mode
    size = TILE_SIZE[mode]
    tag = (word >> 48) & 0xFFFF
    clamps = set()
    parity_slices = 0

    # window and weights
    x_start, x_weights, x_outside = axis_weights(tables, X_TABLE, word & 0xFFFF, mode, clamps, strict)
    y_start, y_weights, y_outside = axis_weights(tables, YZ_TABLE, (word >> 16) & 0xFFFF, mode, clamps, strict)
    if mode == MODE_3D:
        z_start, z_weights, z_outside = axis_weights(tables, YZ_TABLE, (word >> 32) & 0xFFFF, mode, clamps, strict)
        planes = TAPS
    else:
        z_start, z_weights, z_outside = 0, [0], False
        planes = 1

    # plane sums
    plane_sums = []
    for plane in range(planes):
        z = (z_start + plane) % size
        slice_sums = [0, 0]
        for slice_index in range(LANES):
            y_tap = (slice_index - y_start) % TAPS
            y = (y_start + y_tap) % size
            column_sums = [0, 0]
            for bank in range(LANES):
                x_tap = (bank - x_start) % TAPS
                x = (x_start + x_tap) % size
                index = point_index(mode, x, y, z)
                if strict and not tile.written[index]:
                    raise ModelError(f"tile {tile.index} point ({x}, {y}, {z}) is read before it is written")
                point = tile.points[index]
                if tile.parity[index]:
                    parity_slices |= 1 << slice_index
                column_sums[0] += signed(point, 16) * x_weights[x_tap]
                column_sums[1] += signed(point >> 16, 16) * x_weights[x_tap]
            for part in range(2):
                column = clamp(round_shift(column_sums[part], 8), 24, "column", clamps)
                product = clamp(round_shift(column * y_weights[y_tap], 15), 24, "product", clamps)
                slice_sums[part] += product
        plane_sums.append([clamp(value, 24, "slice", clamps) for value in slice_sums])

    # z weighting
    if mode == MODE_2D:
        i, q = plane_sums[0]
    else:
        totals = [0, 0]
        for plane in range(planes):
            for part in range(2):
                weighted = round_shift(plane_sums[plane][part] * z_weights[plane], 15)
                totals[part] += clamp(weighted, 24, "plane", clamps)
        i, q = (clamp(value, 24, "sum", clamps) for value in totals)

    result_word = ((i & 0xFFFFFF) << 40) | ((q & 0xFFFFFF) << 16) | tag
    return Result(
        word=result_word,
        tag=tag,
        i=i,
        q=q,
        tile=tile.index,
        buffer=tile.buffer,
        mode=mode,
        latency=LATENCY[mode],
        start=(x_start, y_start, z_start if mode == MODE_3D else None),
        out_of_tile=(x_outside, y_outside, z_outside),
        clamps=frozenset(clamps),
        parity_slices=parity_slices,
    )


# PARITY REPORT
class ParityReport:
    """STATUS.PERR and PERR_INFO of F0."""

    def __init__(self):
        self.perr = False
        self.tag = 0
        self.slices = 0
        self.multi = False

    @property
    def info(self):
        return int(self.multi) << 20 | self.slices << 16 | self.tag

    # A failure loads the report when PERR is clear or is being cleared in the same cycle,
    # else it only sets MULTI. A set and a clear in one cycle leave PERR set.
    def fail(self, tag, slices, clearing=False):
        if not self.perr or clearing:
            self.tag = tag & 0xFFFF
            self.slices = slices & 0xF
            self.multi = False
        else:
            self.multi = True
        self.perr = True

    def clear(self):
        self.perr = False


# ENGINE
class Engine:
    def __init__(self, strict=False, stepping="a0"):
        if stepping not in STEPPINGS:
            raise ModelError(f"unknown stepping {stepping}")
        self.strict = strict
        self.stepping = stepping
        self.halo = False
        self.late_release = False
        self.saturation = False
        self.release_delays = []
        self.tables = WeightTables()
        self.mode = MODE_2D
        self.buffers = [[0] * TILE_POINTS, [0] * TILE_POINTS]
        self.written = [[False] * TILE_POINTS, [False] * TILE_POINTS]
        self.tiles = []
        self.beat = 0
        self.dropping = False
        self.fill_length_error = False
        self.tile_ends = 0
        self.pending = collections.deque()
        self.results = []
        # F0: PERR_INJECT, the report and the stored parity (bit 0 a wrong I bit, bit 1 a
        # wrong Q bit). The buffer init after a core reset writes zero with good parity.
        self.perr_inject = 0
        self.report = ParityReport()
        self.clear_meets_failure = False
        self.parity = [[0] * TILE_POINTS, [0] * TILE_POINTS]
        if stepping == "f0":
            self.written = [[True] * TILE_POINTS, [True] * TILE_POINTS]

    # The core reset keeps the tables. A0 to E1 keep the buffers' contents through it, and F0
    # zeroes them with good parity.
    def core_reset(self):
        tables = self.tables
        buffers = self.buffers
        written = self.written
        parity = self.parity
        self.__init__(self.strict, self.stepping)
        self.tables = tables
        if self.stepping != "f0":
            self.buffers = buffers
            self.written = written
            self.parity = parity

    def write_table(self, table, row, value):
        self.tables.write(table, row, value)

    def write_mode(self, mode):
        self.mode = mode & 1

    # CFG bit 1 exists from E1 on and reads 0 before.
    def write_cfg(self, value):
        self.write_mode(value)
        self.late_release = self.stepping in LATE_RELEASE_STEPPINGS and bool(value & 2)

    def read_cfg(self):
        return self.mode | int(self.late_release) << 1

    @property
    def identity(self):
        return IDENTITY[self.stepping]

    def clear_halo(self):
        self.halo = False

    def clear_saturation(self):
        self.saturation = False

    # PERR_INJECT exists in F0 alone and reads 0 before.
    def write_perr_inject(self, value):
        self.perr_inject = value & 0x3331 if self.stepping == "f0" else 0

    def read_perr_info(self):
        return self.report.info

    # A clear that meets a failure is applied together with the next failing result.
    def clear_perr(self, meets_failure=False):
        if meets_failure:
            self.clear_meets_failure = True
        else:
            self.report.clear()

    def inject_bits(self, beat, lane):
        value = self.perr_inject
        if value & 1 and (value >> 8) & 3 == beat % 4 and (value >> 4) & 3 == lane:
            return (value >> 12) & 3
        return 0

    def release_delay(self, mode, late_release=None):
        if self.stepping not in LATE_RELEASE_STEPPINGS:
            return RELEASE[self.stepping][mode]
        if late_release is None:
            late_release = self.late_release
        return RELEASE["a0" if late_release else "b1"][mode]

    def fill(self, data, last):
        # Beats past beat 1023 belong to the tile that already closed, so they are
        # dropped up to and including the tlast beat.
        if self.dropping:
            self.fill_length_error = True
            self.tiles[-1].length_error = True
            if last:
                self.dropping = False
            return

        buffer = len(self.tiles) % 2
        for lane in range(LANES):
            index = self.beat * LANES + lane
            self.buffers[buffer][index] = (data >> (32 * lane)) & 0xFFFFFFFF
            self.written[buffer][index] = True
            self.parity[buffer][index] = self.inject_bits(self.beat, lane)
        if not last and self.beat < TILE_BEATS - 1:
            self.beat += 1
            return

        tile = Tile(
            index=len(self.tiles),
            buffer=buffer,
            mode=self.mode,
            points=list(self.buffers[buffer]),
            written=list(self.written[buffer]),
            beats=self.beat + 1,
            parity=list(self.parity[buffer]),
            length_error=last and self.beat < TILE_BEATS - 1,
        )
        self.fill_length_error |= tile.length_error
        self.dropping = not last
        self.beat = 0
        self.tiles.append(tile)
        self.issue()

    def sample(self, word):
        self.pending.append((self.tile_ends, word & ((1 << 64) - 1)))
        if (word >> 48) & TILE_END:
            self.tile_ends += 1
        self.issue()

    def issue(self):
        while self.pending and self.pending[0][0] < len(self.tiles):
            tile_index, word = self.pending.popleft()
            # The drain that a tile-end word starts keeps the release rule of its read.
            if (word >> 48) & TILE_END:
                self.release_delays.append(self.release_delay(self.tiles[tile_index].mode))
            if (word >> 48) & NO_SAMPLE:
                continue
            result = interpolate(self.tables, self.tiles[tile_index], word, self.strict)
            # B1 sets HALO for an issued sample whose window leaves the tile (z only in 3D).
            if self.stepping != "a0" and any(result.out_of_tile):
                self.halo = True
            if self.stepping in LATE_RELEASE_STEPPINGS and result.clamps & TOP_CLAMPS:
                self.saturation = True
            if self.stepping == "f0" and result.parity_slices:
                self.report.fail(result.tag, result.parity_slices, self.clear_meets_failure)
                self.clear_meets_failure = False
            self.results.append(result)

    def finish(self):
        if self.pending:
            tile_index = self.pending[0][0]
            raise ModelError(f"samples of tile {tile_index} wait for a fill that never closes")

        # A fill can start only once the tile two earlier has been released.
        started = len(self.tiles) + (1 if self.beat else 0)
        if started > self.tile_ends + 2:
            raise ModelError(f"fill of tile {self.tile_ends + 2} waits for a buffer that is never released")
        return self.results


# CASE FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def decode_record(value):
    return value >> 264, (value >> 256) & 0xFF, value & ((1 << 256) - 1)


def encode_record(op, arg, data=0):
    return f"{op:02x}{arg:02x}{data:064x}"


def run_records(records, strict=False, stepping="a0"):
    engine = Engine(strict, stepping)

    # tables first, as the testbench plays them
    for op, arg, data in records:
        if op == OP_TABLE:
            engine.write_table((arg >> 6) & 1, arg & 0x3F, data)

    for op, arg, data in records:
        if op == OP_MODE:
            engine.write_cfg(arg)
        elif op == OP_FILL:
            engine.fill(data & ((1 << 128) - 1), bool(arg & 1))
        elif op == OP_SAMPLE:
            engine.sample(data & ((1 << 64) - 1))
        elif op == OP_END:
            break
        elif op != OP_TABLE:
            raise ModelError(f"unknown record op 0x{op:02x}")
    engine.finish()
    return engine


def run_file(path, strict=False, stepping="a0"):
    return run_records([decode_record(value) for value in read_hex(path)], strict, stepping)


def main():
    parser = argparse.ArgumentParser(description="Run a stimulus file through the reference model.")
    parser.add_argument("stimulus")
    parser.add_argument("expected", nargs="?")
    parser.add_argument("--strict", action="store_true")
    parser.add_argument("--stepping", choices=STEPPINGS, default="a0")
    options = parser.parse_args()

    engine = run_file(options.stimulus, options.strict, options.stepping)
    for number, result in enumerate(engine.results):
        flags = "".join(axis if outside else "-" for axis, outside in zip("xyz", result.out_of_tile))
        print(f"{number:5d} {result.word:016x} tile {result.tile} buffer {result.buffer} "
              f"{'3D' if result.mode else '2D'} latency {result.latency} out {flags}")
    summary = f"results {len(engine.results)} tiles {len(engine.tiles)} fill_len_err {int(engine.fill_length_error)}"
    if options.stepping != "a0":
        summary += f" halo {int(engine.halo)}"
    if options.stepping in LATE_RELEASE_STEPPINGS:
        summary += f" sat {int(engine.saturation)}"
    if options.stepping == "f0":
        summary += f" perr {int(engine.report.perr)} perr_info {engine.read_perr_info():06x}"
    print(summary)

    if options.expected:
        expected = read_hex(options.expected)
        words = [result.word for result in engine.results]
        if expected[:1] != [len(words)] or expected[1:] != words:
            print("MISMATCH with " + options.expected)
            return 1
        print("match with " + options.expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
