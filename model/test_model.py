#!/usr/bin/env python3
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import grd_model as model
from grd_model import MODE_2D, MODE_3D, NO_SAMPLE, TILE_END


# HELPERS
def table_row(taps):
    value = 0
    for tap, coefficients in enumerate(taps):
        if isinstance(coefficients, int):
            coefficients = (coefficients, 0, 0)
        a, b, c = coefficients
        field = (a & 0xFFFF) | (b & 0xFFFF) << 16 | (c & 0xFFFF) << 32
        value |= field << (64 * tap)
    return value


def make_engine(x_taps, yz_taps, strict=False, stepping="a0"):
    engine = model.Engine(strict, stepping)
    for row in range(64):
        engine.write_table(model.X_TABLE, row, table_row(x_taps))
        engine.write_table(model.YZ_TABLE, row, table_row(yz_taps))
    return engine


def beat_points(mode, beat):
    for lane in range(4):
        if mode == MODE_2D:
            yield lane, (beat % 64, 4 * (beat // 64) + lane, 0)
        else:
            yield lane, (beat % 16, 4 * ((beat // 16) % 4) + lane, beat // 64)


def beat_data(mode, beat, point):
    data = 0
    for lane, (x, y, z) in beat_points(mode, beat):
        i, q = point(x, y, z)
        data |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * lane)
    return data


def fill_tile(engine, mode, point, last_beat=1023):
    for beat in range(last_beat + 1):
        engine.fill(beat_data(mode, beat, point), beat == last_beat)


def coordinate(integer, fraction=0):
    return integer << 10 | fraction


def sample_word(x, y, z=0, tag=0):
    return x | y << 16 | z << 32 | tag << 48


def uniform(x, y, z):
    return 256, -256


# WEIGHTS
class WeightFormulaTest(unittest.TestCase):
    def test_hand_worked_weights(self):
        # u = 15000 >>> 4 = 937, v = (-1063 * 5) >>> 4 = -333
        self.assertEqual(model.tap_weight(1000, -2000, 3000, 5), 667)
        # u = -1 and v = -1 only with flooring shifts
        self.assertEqual(model.tap_weight(0, 0, -1, 1), -1)
        # u = -4096 cancels b
        self.assertEqual(model.tap_weight(16384, 4096, -8192, 8), 16384)
        # u = 15, v = 2625 >>> 4 = 164
        self.assertEqual(model.tap_weight(100, 160, 16, 15), 264)
        self.assertEqual(model.tap_weight(-5, 32767, 32767, 0), -5)

    def test_row_fields(self):
        taps = [(1, -2, 3), (-32768, 32767, -1), (0, 0, 0), (7, 8, 9)]
        row = table_row(taps) | 0xABCD << 48 | 0x1234 << (64 * 3 + 48)
        tables = model.WeightTables()
        tables.write(model.X_TABLE, 5, row)
        self.assertEqual(tables.coefficients(model.X_TABLE, 5), taps)

    def test_coordinate_split(self):
        # 2.75 in Q6.10 is 0x0B00: bin 48, residual 0
        self.assertEqual(model.split_coordinate(0x0B00, MODE_2D), (1, 48, 0))
        self.assertEqual(model.split_coordinate(0xFFFF, MODE_2D), (62, 63, 15))
        self.assertEqual(model.split_coordinate(0xFFFF, MODE_3D), (14, 63, 15))
        self.assertEqual(model.split_coordinate(0xC000 | coordinate(5, 0x123), MODE_3D), (4, 0x12, 3))

    def test_weight_in_sample(self):
        # x tap 1 weight from the formula, y tap 1 at 16384, single point of 1024
        x_taps = [0, (1000, -2000, 3000), 0, 0]
        engine = make_engine(x_taps, [0, 16384, 0, 0])
        fill_tile(engine, MODE_2D, lambda x, y, z: (1024, 0) if (x, y) == (9, 9) else (0, 0))
        engine.sample(sample_word(coordinate(9, 5), coordinate(9)))
        # column = 1024 * 667 / 256 = 2668, product = 2668 / 2 = 1334
        self.assertEqual(engine.finish()[0].i, 1334)


# ROUNDING
class RoundingTest(unittest.TestCase):
    def test_negative_rounding(self):
        self.assertEqual(model.round_shift(-383, 8), -1)
        self.assertEqual(model.round_shift(-384, 8), -1)
        self.assertEqual(model.round_shift(-128, 8), 0)
        self.assertEqual(model.round_shift(-129, 8), -1)
        self.assertEqual(model.round_shift(-640, 8), -2)
        self.assertEqual(model.round_shift(-16384, 15), 0)
        self.assertEqual(model.round_shift(-16385, 15), -1)
        self.assertEqual(model.round_shift(128, 8), 1)

    def test_negative_rounding_in_sample(self):
        # I: column -383 -> -1, product -32767 -> -1
        # Q: column 383 -> 1, product 32767 -> 1
        engine = make_engine([0, 1, 0, 0], [0, 32767, 0, 0])
        fill_tile(engine, MODE_2D, lambda x, y, z: (-383, 383) if (x, y) == (30, 30) else (0, 0))
        engine.sample(sample_word(coordinate(30), coordinate(30), tag=0x0042))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q), (-1, 1))
        self.assertEqual(result.word, 0xFFFFFF_000001_0042)


# SATURATION
class SaturationTest(unittest.TestCase):
    def test_saturate(self):
        self.assertEqual(model.saturate(8388608, 24), 8388607)
        self.assertEqual(model.saturate(-8388609, 24), -8388608)
        self.assertEqual(model.saturate(8388607, 24), 8388607)
        self.assertEqual(model.saturate(-8388608, 24), -8388608)
        self.assertEqual(model.saturate(32768, 16), 32767)
        self.assertEqual(model.saturate(-32769, 16), -32768)

    def test_weight_saturation(self):
        # raw sums 92285 and -92288
        self.assertEqual(model.tap_weight(32767, 32767, 32767, 15), 32767)
        self.assertEqual(model.tap_weight(-32768, -32768, -32768, 15), -32768)

    def test_column_and_slice_saturation(self):
        # I: column 16776192 clamps high, products 8388351, slice sum clamps high
        # Q: column -16776704 clamps low, products -8388352, slice sum clamps low
        engine = make_engine([(32767, 32767, 32767)] * 4, [(32767, 32767, 32767)] * 4)
        fill_tile(engine, MODE_2D, lambda x, y, z: (32767, -32768))
        engine.sample(sample_word(coordinate(20, 15), coordinate(20, 15)))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q), (8388607, -8388608))
        self.assertEqual(result.word >> 16, 0x7FFFFF_800000)
        self.assertLessEqual({"weight_high", "column_high", "column_low", "slice_high", "slice_low"}, result.clamps)

    def test_product_saturation(self):
        # I: column -8388608 times -32768 gives 8388608, which clamps high
        engine = make_engine([32767] * 4, [0, -32768, 0, 0])
        fill_tile(engine, MODE_2D, lambda x, y, z: (-32768, 32767))
        engine.sample(sample_word(coordinate(20), coordinate(20)))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q), (8388607, -8388607))
        self.assertIn("product_high", result.clamps)

    def test_plane_sum_saturation(self):
        # every plane gives 8388351 (I) or -8388352 (Q), four of them clamp
        engine = make_engine([32767] * 4, [32767] * 4)
        engine.write_mode(MODE_3D)
        fill_tile(engine, MODE_3D, lambda x, y, z: (32767, -32768))
        engine.sample(sample_word(coordinate(7), coordinate(7), coordinate(7)))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q), (8388607, -8388608))
        self.assertLessEqual({"sum_high", "sum_low"}, result.clamps)

    def test_plane_saturation(self):
        # Plane 1 gives -8388608 times -32768, which clamps to 8388607 before
        # plane 2 takes 1024 off, so a late clamp alone would give one more.
        engine = make_engine([32767] * 4, [32767] * 4)
        engine.write_table(model.YZ_TABLE, 1, table_row([0, -32768, 4, 0]))
        engine.write_mode(MODE_3D)
        fill_tile(engine, MODE_3D, lambda x, y, z: (-32768, 32767))
        engine.sample(sample_word(coordinate(7), coordinate(7), coordinate(7, 0x10)))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q), (8387583, -8387583))
        self.assertLessEqual({"slice_low", "slice_high", "plane_high"}, result.clamps)


# TILE EDGES
class TileEdgeTest(unittest.TestCase):
    # Uniform points and weights of 0.25 give 2048 per in-tile tap pair in 2D
    # and 512 per in-tile tap triple in 3D.

    def run_2d(self, x, y):
        engine = make_engine([8192] * 4, [8192] * 4)
        fill_tile(engine, MODE_2D, uniform)
        engine.sample(sample_word(coordinate(x, 0x0F), coordinate(y, 0x0F)))
        return engine.finish()[0]

    def run_3d(self, x, y, z):
        engine = make_engine([8192] * 4, [8192] * 4)
        engine.write_mode(MODE_3D)
        fill_tile(engine, MODE_3D, uniform)
        engine.sample(sample_word(coordinate(x), coordinate(y), coordinate(z)))
        return engine.finish()[0]

    def check(self, result, value, outside):
        self.assertEqual((result.i, result.q), (value, -value))
        self.assertEqual(result.out_of_tile, outside)

    def test_2d_inside(self):
        self.check(self.run_2d(1, 61), 32768, (False, False, False))

    def test_2d_x_low(self):
        self.check(self.run_2d(0, 20), 24576, (True, False, False))

    def test_2d_x_high(self):
        self.check(self.run_2d(62, 20), 24576, (True, False, False))
        self.check(self.run_2d(63, 20), 16384, (True, False, False))

    def test_2d_y_low(self):
        self.check(self.run_2d(20, 0), 24576, (False, True, False))

    def test_2d_y_high(self):
        self.check(self.run_2d(20, 62), 24576, (False, True, False))
        self.check(self.run_2d(20, 63), 16384, (False, True, False))

    def test_2d_corner(self):
        self.check(self.run_2d(0, 63), 12288, (True, True, False))

    def test_3d_inside(self):
        self.check(self.run_3d(1, 13, 1), 32768, (False, False, False))

    def test_3d_x_low(self):
        self.check(self.run_3d(0, 5, 5), 24576, (True, False, False))

    def test_3d_x_high(self):
        self.check(self.run_3d(14, 5, 5), 24576, (True, False, False))
        self.check(self.run_3d(15, 5, 5), 16384, (True, False, False))

    def test_3d_y_low(self):
        self.check(self.run_3d(5, 0, 5), 24576, (False, True, False))

    def test_3d_y_high(self):
        self.check(self.run_3d(5, 14, 5), 24576, (False, True, False))
        self.check(self.run_3d(5, 15, 5), 16384, (False, True, False))

    def test_3d_z_low(self):
        self.check(self.run_3d(5, 5, 0), 24576, (False, False, True))

    def test_3d_z_high(self):
        self.check(self.run_3d(5, 5, 14), 24576, (False, False, True))
        self.check(self.run_3d(5, 5, 15), 16384, (False, False, True))

    def test_3d_upper_coordinate_bits_ignored(self):
        result = self.run_3d(0xC000 >> 10 | 15, 0x4000 >> 10 | 5, 0x8000 >> 10 | 5)
        self.check(result, 16384, (True, False, False))


# TAP ALIGNMENT
class TapAlignmentTest(unittest.TestCase):
    # One probe point in every window, so the result names the tap pair that
    # saw it: x tap weights 2^14, 2^10, 2^6, 2^2 and y tap weights 2^14 to 2^11.
    x_taps = [1 << 14, 1 << 10, 1 << 6, 1 << 2]
    y_taps = [1 << 14, 1 << 13, 1 << 12, 1 << 11]

    def run_probes(self, mode, probe_sets, plane, scale):
        engine = make_engine(self.x_taps, self.y_taps)
        engine.write_mode(mode)
        seen = set()
        for probes in probe_sets:
            fill_tile(engine, mode, lambda x, y, z: (4096, -4096) if (x, y) in probes and z == plane else (0, 0))
            for probe_x, probe_y in probes:
                for x_tap in range(4):
                    for y_tap in range(4):
                        x_start, y_start = probe_x - x_tap, probe_y - y_tap
                        engine.sample(sample_word(coordinate(x_start + 1), coordinate(y_start + 1), coordinate(plane)))
                        expected = 1 << (scale - 4 * x_tap - y_tap)
                        result = engine.results[-1]
                        self.assertEqual((result.i, result.q), (expected, -expected), (x_start, y_start))
                        seen.add((x_start % 4, y_start % 4))
            engine.sample(sample_word(0, 0, tag=TILE_END | NO_SAMPLE))
        engine.finish()
        self.assertEqual(len(seen), 16)

    def test_2d_every_start_mod_4(self):
        # probes 9 apart, so no window holds two
        positions = (8, 17, 26, 35)
        self.run_probes(MODE_2D, [[(x, y) for x in positions for y in positions]], 0, 17)

    def test_3d_every_start_mod_4(self):
        # A 3D tile is too small for 16 probes apart, so each gets its own tile.
        # The z window starts one below the probe plane, so tap 1 weighs 2^13.
        probe_sets = [[(6 + x, 6 + y)] for x in range(4) for y in range(4)]
        self.run_probes(MODE_3D, probe_sets, 8, 15)


# TILE SEQUENCING
class SequencingTest(unittest.TestCase):
    # x and y tap 1 at 0.5 read exactly one point, scaled by 32
    def make(self):
        return make_engine([0, 16384, 0, 0], [0, 16384, 0, 0])

    def read(self, engine, x, y, tag=0):
        engine.sample(sample_word(coordinate(x), coordinate(y), tag=tag))

    def test_buffers_alternate(self):
        engine = self.make()
        for tile in range(3):
            fill_tile(engine, MODE_2D, lambda x, y, z: (tile * 100 + x, y))
            self.read(engine, 3, 4, TILE_END)
        engine.finish()
        self.assertEqual([result.buffer for result in engine.results], [0, 1, 0])
        self.assertEqual([result.i for result in engine.results], [96, 3296, 6496])

    def test_early_tlast(self):
        engine = self.make()
        fill_tile(engine, MODE_2D, lambda x, y, z: (1000 + x + 64 * y, 0))
        fill_tile(engine, MODE_2D, lambda x, y, z: (5000, 0))
        self.assertFalse(engine.fill_length_error)

        # tile 2 reuses buffer 0 and writes beats 0 to 300 only
        fill_tile(engine, MODE_2D, lambda x, y, z: (20000 + x + 64 * y, 0), last_beat=300)
        self.assertTrue(engine.fill_length_error)
        self.assertEqual(engine.tiles[2].beats, 301)
        self.read(engine, 0, 0, TILE_END)
        self.read(engine, 0, 0, TILE_END)
        self.read(engine, 10, 2)    # beat 10, new
        self.read(engine, 44, 19)   # beat 300, new
        self.read(engine, 45, 19)   # beat 301, kept
        self.read(engine, 10, 40)   # beat 650, kept
        values = [result.i for result in engine.finish()[2:]]
        self.assertEqual(values, [32 * 20138, 32 * 21260, 32 * 2261, 32 * 3570])

    def test_late_tlast(self):
        engine = self.make()
        for beat in range(1024):
            engine.fill(beat_data(MODE_2D, beat, lambda x, y, z: (x + 64 * y, 1)), False)
        self.assertFalse(engine.fill_length_error)
        self.assertEqual(len(engine.tiles), 1)

        # five dropped beats, then a full tile
        for beat in range(5):
            engine.fill(beat_data(MODE_2D, beat, lambda x, y, z: (7777, 7777)), beat == 4)
        fill_tile(engine, MODE_2D, lambda x, y, z: (2 * x + y, 2))
        self.assertTrue(engine.fill_length_error)
        self.assertEqual(len(engine.tiles), 2)
        self.read(engine, 63, 63, TILE_END)
        self.read(engine, 0, 0)
        self.read(engine, 1, 0)
        values = [(result.i, result.q) for result in engine.finish()]
        self.assertEqual(values, [(32 * 4095, 32), (0, 64), (64, 64)])

    def test_exact_tlast(self):
        engine = self.make()
        fill_tile(engine, MODE_2D, lambda x, y, z: (1, 0))
        fill_tile(engine, MODE_2D, lambda x, y, z: (x, y))
        self.assertFalse(engine.fill_length_error)
        self.assertEqual([tile.beats for tile in engine.tiles], [1024, 1024])
        self.read(engine, 0, 0, TILE_END)
        self.read(engine, 5, 6)
        values = [(result.i, result.q) for result in engine.finish()]
        self.assertEqual(values, [(32, 0), (160, 192)])

    def test_mode_at_close(self):
        engine = self.make()
        point = lambda x, y, z: (x + 16 * y + 256 * z, 0)
        for beat in range(1024):
            if beat == 1023:
                engine.write_mode(MODE_3D)
            engine.fill(beat_data(MODE_3D, beat, point), beat == 1023)
        engine.write_mode(MODE_2D)
        fill_tile(engine, MODE_2D, point)
        engine.sample(sample_word(coordinate(3), coordinate(5), coordinate(7), TILE_END))
        self.read(engine, 3, 5)
        first, second = engine.finish()
        self.assertEqual((first.mode, second.mode), (MODE_3D, MODE_2D))
        self.assertEqual((first.latency, second.latency), (20, 14))
        # 3D reads (3, 5, 7) with z tap 1 at 0.5 as well
        self.assertEqual((first.i, second.i), (16 * (3 + 80 + 1792), 32 * 83))

    def test_sample_flags(self):
        engine = self.make()
        fill_tile(engine, MODE_2D, lambda x, y, z: (1, 0))
        fill_tile(engine, MODE_2D, lambda x, y, z: (2, 0))
        fill_tile(engine, MODE_2D, lambda x, y, z: (3, 0))
        self.read(engine, 5, 5, 0x0001)
        self.read(engine, 5, 5, NO_SAMPLE | 0x0002)
        self.read(engine, 5, 5, TILE_END | 0x0003)
        self.read(engine, 5, 5, TILE_END | NO_SAMPLE | 0x0004)
        self.read(engine, 5, 5, 0x0005)
        tags = [(result.tag, result.tile, result.i) for result in engine.finish()]
        self.assertEqual(tags, [(0x0001, 0, 32), (0x8003, 0, 32), (0x0005, 2, 96)])

    def test_missing_tile(self):
        engine = self.make()
        fill_tile(engine, MODE_2D, uniform)
        self.read(engine, 5, 5, TILE_END)
        self.read(engine, 5, 5)
        with self.assertRaises(model.ModelError):
            engine.finish()

    def test_fill_without_release(self):
        engine = self.make()
        for tile in range(3):
            fill_tile(engine, MODE_2D, uniform)
        with self.assertRaises(model.ModelError):
            engine.finish()

    def test_strict_reads(self):
        engine = make_engine([0, 16384, 0, 0], [0, 16384, 0, 0], strict=True)
        fill_tile(engine, MODE_2D, uniform, last_beat=100)
        self.read(engine, 10, 1)
        with self.assertRaises(model.ModelError):
            self.read(engine, 10, 20)


# STEPPING B1
class SteppingTest(unittest.TestCase):
    def make(self, stepping, mode=MODE_2D):
        engine = make_engine([8192] * 4, [8192] * 4)
        engine.stepping = stepping
        engine.write_mode(mode)
        fill_tile(engine, mode, uniform)
        return engine

    def halo_after(self, words, mode=MODE_2D, stepping="b1"):
        engine = model.Engine(stepping=stepping)
        for row in range(64):
            engine.write_table(model.X_TABLE, row, table_row([8192] * 4))
            engine.write_table(model.YZ_TABLE, row, table_row([8192] * 4))
        engine.write_mode(mode)
        fill_tile(engine, mode, uniform)
        for word in words:
            engine.sample(word)
        engine.finish()
        return engine.halo

    def test_a0_never_sets_halo(self):
        self.assertFalse(self.halo_after([sample_word(coordinate(0), coordinate(0))], stepping="a0"))

    def test_each_axis_and_edge(self):
        for x, y in ((0, 20), (62, 20), (63, 20), (20, 0), (20, 62), (20, 63)):
            self.assertTrue(self.halo_after([sample_word(coordinate(x), coordinate(y))]), (x, y))
        for x, y, z in ((0, 5, 5), (14, 5, 5), (5, 0, 5), (5, 14, 5), (5, 5, 0), (5, 5, 15)):
            word = sample_word(coordinate(x), coordinate(y), coordinate(z))
            self.assertTrue(self.halo_after([word], MODE_3D), (x, y, z))

    def test_inside_windows(self):
        self.assertFalse(self.halo_after([sample_word(coordinate(1), coordinate(61))]))
        self.assertFalse(self.halo_after([sample_word(coordinate(1), coordinate(13), coordinate(13))], MODE_3D))

    def test_2d_z_never_counts(self):
        self.assertFalse(self.halo_after([sample_word(coordinate(5), coordinate(5), 0)]))
        self.assertFalse(self.halo_after([sample_word(coordinate(5), coordinate(5), 0xFFFF)]))

    def test_3d_upper_coordinate_bits_ignored(self):
        word = sample_word(0xC000 | coordinate(1), 0x4000 | coordinate(5), 0x8000 | coordinate(13))
        self.assertFalse(self.halo_after([word], MODE_3D))

    def test_no_sample_words(self):
        words = [sample_word(0, 0, 0, NO_SAMPLE), sample_word(coordinate(5), coordinate(5), coordinate(5)),
                 sample_word(0, 0, 0, TILE_END | NO_SAMPLE)]
        self.assertFalse(self.halo_after(words))
        self.assertFalse(self.halo_after(words, MODE_3D))

    def test_sticky_and_clear(self):
        engine = model.Engine(stepping="b1")
        for row in range(64):
            engine.write_table(model.X_TABLE, row, table_row([8192] * 4))
            engine.write_table(model.YZ_TABLE, row, table_row([8192] * 4))
        fill_tile(engine, MODE_2D, uniform)
        engine.sample(sample_word(coordinate(0), coordinate(5)))
        engine.sample(sample_word(coordinate(5), coordinate(5), tag=TILE_END))
        fill_tile(engine, MODE_2D, uniform)
        engine.sample(sample_word(coordinate(5), coordinate(5), tag=TILE_END))
        self.assertTrue(engine.halo)
        engine.clear_halo()
        self.assertFalse(engine.halo)

    def test_results_unchanged(self):
        words = [sample_word(coordinate(x), coordinate(y), tag=n) for n, (x, y) in enumerate(((0, 63), (5, 9), (62, 1)))]
        results = []
        for stepping in model.STEPPINGS:
            engine = self.make(stepping)
            for word in words:
                engine.sample(word)
            results.append([(result.word, result.latency) for result in engine.finish()])
        self.assertEqual(results[0], results[1])

    def test_release_delay(self):
        self.assertEqual([model.Engine(stepping="a0").release_delay(mode) for mode in (MODE_2D, MODE_3D)], [14, 20])
        self.assertEqual([model.Engine(stepping="b1").release_delay(mode) for mode in (MODE_2D, MODE_3D)], [6, 9])

    def test_unknown_stepping(self):
        with self.assertRaises(model.ModelError):
            model.Engine(stepping="c0")


# STEPPING E1
class SteppingE1Test(unittest.TestCase):
    # Windows start at 0 on every axis. The z weights come from y/z row 5, the y weights
    # from row 0.
    def run_sample(self, x_taps, y_taps, point, mode=MODE_2D, z_taps=(0, 0, 0, 0), stepping="e1"):
        engine = make_engine(x_taps, y_taps)
        engine.stepping = stepping
        engine.write_table(model.YZ_TABLE, 5, table_row(list(z_taps)))
        engine.write_mode(mode)
        fill_tile(engine, mode, point)
        engine.sample(sample_word(coordinate(1), coordinate(1), coordinate(1, 5 << 4)))
        return engine, engine.finish()[0]

    def test_release_by_late_release(self):
        engine = model.Engine(stepping="e1")
        self.assertEqual([engine.release_delay(mode) for mode in (MODE_2D, MODE_3D)], [6, 9])
        engine.write_cfg(2)
        self.assertEqual([engine.release_delay(mode) for mode in (MODE_2D, MODE_3D)], [14, 20])
        self.assertEqual((engine.mode, engine.read_cfg()), (MODE_2D, 2))
        engine.write_cfg(0xFFFFFFFD)
        self.assertEqual((engine.mode, engine.read_cfg()), (MODE_3D, 1))

    def test_late_release_in_earlier_steppings(self):
        for stepping, delays in (("a0", [14, 20]), ("b1", [6, 9])):
            engine = model.Engine(stepping=stepping)
            engine.write_cfg(3)
            self.assertEqual(engine.read_cfg(), 1)
            self.assertEqual([engine.release_delay(mode) for mode in (MODE_2D, MODE_3D)], delays)

    def test_late_release_taken_at_tile_end(self):
        # A write after a tile-end word applies from the next one, in the mode of the tile that ends.
        engine = make_engine([8192] * 4, [8192] * 4)
        engine.stepping = "e1"
        fill_tile(engine, MODE_2D, uniform)
        engine.write_mode(MODE_3D)
        fill_tile(engine, MODE_3D, uniform)
        engine.sample(sample_word(coordinate(5), coordinate(5), tag=TILE_END))
        engine.write_cfg(3)
        engine.sample(sample_word(coordinate(5), coordinate(5), coordinate(5)))
        engine.write_cfg(1)
        engine.sample(sample_word(coordinate(5), coordinate(5), coordinate(5), TILE_END))
        engine.write_cfg(2)
        fill_tile(engine, MODE_2D, uniform)
        engine.sample(sample_word(0, 0, 0, TILE_END | NO_SAMPLE))
        engine.finish()
        self.assertEqual(engine.release_delays, [6, 9, 14])

    def test_slice_sum_2d(self):
        # columns 4,194,176 and products 4,194,048 fit, their sum does not
        engine, result = self.run_sample([8192] * 4, [32767] * 4, lambda x, y, z: (32767, 0))
        self.assertEqual(result.clamps, {"slice_high"})
        self.assertTrue(engine.saturation)
        engine, result = self.run_sample([8192] * 4, [32767] * 4, lambda x, y, z: (0, -32768))
        self.assertEqual(result.clamps, {"slice_low"})
        self.assertTrue(engine.saturation)

    def test_slice_sum_of_each_plane(self):
        for plane in range(4):
            point = lambda x, y, z: (32767 if z == plane else 100, 0)
            engine, result = self.run_sample([8192] * 4, [32767] * 4, point, MODE_3D, [8192] * 4)
            self.assertEqual(result.clamps, {"slice_high"}, plane)
            self.assertTrue(engine.saturation)

    def test_weighted_plane_alone(self):
        # four products of -2,097,152 give a plane sum of exactly -8,388,608 without a clamp
        point = lambda x, y, z: (-32768 if z == 0 else 0, 0)
        engine, result = self.run_sample([8192] * 4, [16384] * 4, point, MODE_3D, [-32768, 0, 0, 0])
        self.assertEqual(result.clamps, {"plane_high"})
        self.assertEqual((result.i, result.q), (8388607, 0))
        self.assertTrue(engine.saturation)

    def test_volume_alone(self):
        # plane sums of 8,000,000, weighted 7,999,756 each
        for value, name in ((31250, "sum_high"), (-31250, "sum_low")):
            engine, result = self.run_sample([8192] * 4, [16384] * 4, lambda x, y, z: (value, 0), MODE_3D,
                                             [32767] * 4)
            self.assertEqual(result.clamps, {name})
            self.assertTrue(engine.saturation)

    def test_partial_plane_sum_overflow(self):
        # weighted planes of 7,999,756, 7,999,756, -8,000,000 and -8,000,000
        engine, result = self.run_sample([8192] * 4, [16384] * 4, lambda x, y, z: (31250, 0), MODE_3D,
                                         [32767, 32767, -32768, -32768])
        self.assertEqual(result.clamps, frozenset())
        self.assertEqual(result.i, -488)
        self.assertFalse(engine.saturation)

    def test_slice_clamps_not_seen(self):
        # column 16,776,192 clamps, one y weight of 0.5 leaves 4,194,304
        engine, result = self.run_sample([32767] * 4, [0, 16384, 0, 0], lambda x, y, z: (32767, 0))
        self.assertEqual(result.clamps, {"column_high"})
        self.assertEqual(result.i, 4194304)
        self.assertFalse(engine.saturation)
        # column -8,388,608 times -32,768 clamps in the y weighting
        engine, result = self.run_sample([32767] * 4, [0, -32768, 0, 0], lambda x, y, z: (-32768, 0))
        self.assertEqual(result.clamps, {"column_low", "product_high"})
        self.assertFalse(engine.saturation)

    def test_saturation_sticky_and_clear(self):
        engine, result = self.run_sample([8192] * 4, [32767] * 4, lambda x, y, z: (32767, 0))
        fill_tile(engine, MODE_2D, lambda x, y, z: (1, 1))
        engine.sample(sample_word(coordinate(5), coordinate(5), tag=TILE_END))
        self.assertTrue(engine.saturation)
        engine.clear_saturation()
        self.assertFalse(engine.saturation)

    def test_saturation_in_earlier_steppings(self):
        for stepping in ("a0", "b1"):
            engine, result = self.run_sample([8192] * 4, [32767] * 4, lambda x, y, z: (32767, 0),
                                             stepping=stepping)
            self.assertIn("slice_high", result.clamps)
            self.assertFalse(engine.saturation)

    def test_identity(self):
        self.assertEqual([model.Engine(stepping=stepping).identity for stepping in model.STEPPINGS],
                         [0x4752_4401, 0x4752_4401, 0x4752_4402, 0x4752_4403])

    def test_results_and_halo_as_b1(self):
        words = [sample_word(coordinate(x), coordinate(y), tag=n) for n, (x, y) in enumerate(((0, 63), (5, 9), (62, 1)))]
        outcomes = []
        for stepping in model.STEPPINGS:
            engine = make_engine([32767] * 4, [(32767, 32767, 32767)] * 4)
            engine.stepping = stepping
            fill_tile(engine, MODE_2D, lambda x, y, z: (32767, -32768))
            for word in words:
                engine.sample(word)
            outcomes.append(([(result.word, result.latency) for result in engine.finish()], engine.halo))
        self.assertEqual(outcomes[0][0], outcomes[2][0])
        self.assertEqual(outcomes[1], outcomes[2])

    def test_case_files_as_b1(self):
        cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name in ("model_mode_mix", "model_saturation"):
            results = [[result.word for result in model.run_file(cases / f"{name}.stim.hex", stepping=stepping).results]
                       for stepping in ("b1", "e1")]
            self.assertEqual(results[0], results[1], name)


class SteppingF0Test(unittest.TestCase):
    def make(self, mode=MODE_2D, strict=False):
        engine = make_engine([8192] * 4, [8192] * 4, strict, "f0")
        engine.write_mode(mode)
        return engine

    @staticmethod
    def inject_value(slice_index, bank, halves):
        return 1 | slice_index << 4 | bank << 8 | halves << 12

    # A window over x 0 to 3 and y 0 to 3, in 3D over z 0 to 3.
    def corner_word(self, tag, mode=MODE_2D):
        return sample_word(coordinate(1), coordinate(1), coordinate(1) if mode == MODE_3D else 0, tag)

    def test_identity(self):
        self.assertEqual(model.Engine(stepping="f0").identity, 0x4752_4403)

    def test_buffers_zero_after_reset(self):
        # a one-beat tile, then a window that reads points no beat has written
        engine = self.make(strict=True)
        engine.fill(beat_data(MODE_2D, 0, uniform), True)
        engine.sample(sample_word(coordinate(20), coordinate(20), tag=TILE_END))
        result = engine.finish()[0]
        self.assertEqual((result.i, result.q, result.parity_slices), (0, 0, 0))
        strict_e1 = make_engine([8192] * 4, [8192] * 4, True, "e1")
        strict_e1.fill(beat_data(MODE_2D, 0, uniform), True)
        with self.assertRaises(model.ModelError):
            strict_e1.sample(sample_word(coordinate(20), coordinate(20), tag=TILE_END))

    def test_core_reset_contents(self):
        for stepping, expected in (("e1", 32768), ("f0", 0)):
            engine = make_engine([8192] * 4, [8192] * 4, stepping=stepping)
            fill_tile(engine, MODE_2D, uniform)
            engine.write_perr_inject(self.inject_value(0, 0, 3))
            engine.core_reset()
            self.assertEqual((engine.mode, engine.perr_inject), (MODE_2D, 0))
            engine.fill(beat_data(MODE_2D, 0, lambda x, y, z: (0, 0)), True)
            engine.sample(sample_word(coordinate(20), coordinate(20), tag=TILE_END))
            result = engine.finish()[0]
            self.assertEqual((result.i, result.parity_slices), (expected, 0), stepping)

    def test_injection_every_slice_bank_and_half(self):
        for mode in (MODE_2D, MODE_3D):
            for slice_index in range(4):
                for bank in range(4):
                    for halves in (1, 2, 3):
                        engine = self.make(mode)
                        engine.write_perr_inject(self.inject_value(slice_index, bank, halves))
                        fill_tile(engine, mode, uniform, last_beat=3)
                        engine.sample(self.corner_word(7, mode))
                        engine.sample(sample_word(coordinate(5), coordinate(1), coordinate(1), 8))
                        engine.sample(self.corner_word(9 | TILE_END, mode))
                        results = engine.finish()
                        key = (mode, slice_index, bank, halves)
                        self.assertEqual([result.parity_slices for result in results],
                                         [1 << slice_index, 0, 1 << slice_index], key)
                        self.assertTrue(engine.report.perr, key)
                        self.assertEqual(engine.read_perr_info(), 1 << 20 | 1 << (16 + slice_index) | 7, key)

    def test_data_unchanged_by_injection(self):
        words = [sample_word(coordinate(x), coordinate(y), tag=n) for n, (x, y) in enumerate(((1, 1), (2, 3), (63, 0)))]
        outcomes = []
        for value in (0, self.inject_value(2, 1, 3)):
            engine = self.make()
            engine.write_perr_inject(value)
            fill_tile(engine, MODE_2D, lambda x, y, z: (x * 37 - y, y * 11))
            for word in words:
                engine.sample(word)
            outcomes.append([result.word for result in engine.finish()])
        self.assertEqual(outcomes[0], outcomes[1])

    def test_zero_weight_taps_count(self):
        # x window from -1: tap 0 reads x = 63, outside the tile, with weight zero
        engine = self.make()
        engine.write_perr_inject(self.inject_value(1, 3, 1))
        fill_tile(engine, MODE_2D, uniform)
        engine.sample(sample_word(coordinate(0), coordinate(1), tag=3 | TILE_END))
        self.assertEqual(engine.finish()[0].parity_slices, 0b0010)

    def test_partial_3d_plane_three_alone(self):
        engine = self.make(MODE_3D)
        engine.write_perr_inject(self.inject_value(2, 1, 3))
        fill_tile(engine, MODE_3D, uniform)
        engine.write_perr_inject(0)
        engine.sample(sample_word(coordinate(5), coordinate(5), coordinate(5), TILE_END | 1))
        fill_tile(engine, MODE_3D, uniform, last_beat=3)
        engine.sample(sample_word(0, 0, 0, TILE_END | NO_SAMPLE))
        fill_tile(engine, MODE_3D, uniform, last_beat=767)
        for tag, z_start in ((2, 8), (3, 9), (4, -1), (5, 7), (6 | TILE_END, 12)):
            engine.sample(sample_word(coordinate(5), coordinate(5), coordinate(z_start + 1), tag))
        results = engine.finish()
        self.assertEqual([result.parity_slices for result in results], [4, 0, 4, 4, 0, 4])

    def test_partial_2d_rows(self):
        engine = self.make()
        for part in range(4):
            engine.write_perr_inject(self.inject_value(part, 2, 1))
            for beat in range(256 * part, 256 * part + 256):
                engine.fill(beat_data(MODE_2D, beat, uniform), beat == 1023)
        engine.write_perr_inject(0)
        engine.sample(sample_word(0, 0, 0, TILE_END | NO_SAMPLE))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(sample_word(0, 0, 0, TILE_END | NO_SAMPLE))
        fill_tile(engine, MODE_2D, uniform, last_beat=511)
        for tag, y_start in ((1, 31), (2, 47), (3, 48), (4, 44), (5, 28), (6 | TILE_END, 12)):
            engine.sample(sample_word(coordinate(9), coordinate(y_start + 1), tag=tag))
        self.assertEqual([result.parity_slices for result in engine.finish()], [4, 0, 8, 4, 0, 0])

    def test_rewritten_word_passes(self):
        engine = self.make()
        engine.write_perr_inject(self.inject_value(0, 0, 3))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.write_perr_inject(0)
        engine.sample(self.corner_word(1 | TILE_END))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(sample_word(0, 0, 0, TILE_END | NO_SAMPLE))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(self.corner_word(2 | TILE_END))
        self.assertEqual([result.parity_slices for result in engine.finish()], [1, 0])

    def test_no_sample_reads_nothing(self):
        engine = self.make()
        engine.write_perr_inject(self.inject_value(0, 0, 3))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(sample_word(coordinate(1), coordinate(1), tag=TILE_END | NO_SAMPLE))
        engine.finish()
        self.assertFalse(engine.report.perr)

    def test_report_rules(self):
        report = model.ParityReport()
        report.fail(0x11, 0b0001)
        report.fail(0x12, 0b0010)
        self.assertEqual((report.perr, report.info), (True, 1 << 20 | 0b0001 << 16 | 0x11))
        report.clear()
        self.assertEqual((report.perr, report.info), (False, 1 << 20 | 0b0001 << 16 | 0x11))
        report.fail(0x13, 0b0100)
        self.assertEqual(report.info, 0b0100 << 16 | 0x13)
        # a clear that meets a failure keeps PERR and takes the new tag
        report.fail(0x14, 0b1000, clearing=True)
        self.assertEqual((report.perr, report.info), (True, 0b1000 << 16 | 0x14))

    def test_clear_meets_failure(self):
        engine = self.make()
        engine.write_perr_inject(self.inject_value(3, 0, 2))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(self.corner_word(1))
        engine.clear_perr(meets_failure=True)
        engine.sample(self.corner_word(2 | TILE_END))
        engine.finish()
        self.assertEqual((engine.report.perr, engine.read_perr_info()), (True, 0b1000 << 16 | 2 | TILE_END))

    def test_injection_in_earlier_steppings(self):
        engine = make_engine([8192] * 4, [8192] * 4, stepping="e1")
        engine.write_perr_inject(self.inject_value(0, 0, 3))
        fill_tile(engine, MODE_2D, uniform, last_beat=3)
        engine.sample(self.corner_word(1 | TILE_END))
        results = engine.finish()
        self.assertEqual((engine.perr_inject, results[0].parity_slices, engine.report.perr), (0, 0, False))

    def test_results_as_e1(self):
        cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name in ("model_kb_2d", "model_mode_mix", "model_saturation"):
            engines = [model.run_file(cases / f"{name}.stim.hex", stepping=stepping) for stepping in ("e1", "f0")]
            self.assertEqual([result.word for result in engines[0].results],
                             [result.word for result in engines[1].results], name)
            self.assertEqual((engines[0].halo, engines[0].saturation, engines[0].release_delays),
                             (engines[1].halo, engines[1].saturation, engines[1].release_delays), name)
            self.assertFalse(engines[1].report.perr, name)


if __name__ == "__main__":
    unittest.main()
