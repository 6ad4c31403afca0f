import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bia_model as model  # noqa: E402
from bia_model import Beat, SliceModel  # noqa: E402


def scan_register(line_step, bound, warp=False, ramp=False):
    return line_step | (bound << 8) | (int(warp) << 16) | (int(ramp) << 17)


def configure(slice_model, beamlet, origin_x, origin_y, su=4, sv=0, cw=0, mask=0, value=0, slope=0, field_last=0):
    slice_model.write(8 * beamlet, ((origin_y & 0xFFFF) << 16) | (origin_x & 0xFF))
    slice_model.write(8 * beamlet + 1, su | (sv << 4) | (cw << 8) | (mask << 16) | (value << 24))
    slice_model.write(8 * beamlet + 2, slope | (field_last << 8))


def table_word(slice_model, lane, word, half0, half1):
    address = model.TABLE_BASE + model.TABLE_LANE_STRIDE * lane + 2 * word
    slice_model.write(address, half0)
    slice_model.write(address + 1, half1)


def point(dx, dy):
    return ((dy & 0xFFFF) << 16) | (dx & 0xFFFF)


def beat(beamlet, line, pixels, start_x=0, last=False):
    if isinstance(pixels, int):
        pixels = (pixels,) * 16
    return Beat(beamlet, start_x, line, last, tuple(pixels))


def output_row(result, row):
    beats = sorted((b for b in result.beats if b.row == row), key=lambda b: b.column)
    return [pixel for b in beats for pixel in b.pixels]


class Arithmetic(unittest.TestCase):
    def test_normalize_rounds_half_up_and_clamps(self):
        self.assertEqual(model.normalize(0, 0), 0)
        self.assertEqual(model.normalize(1000, 0), 0)
        self.assertEqual(model.normalize(3, 2), 2)
        self.assertEqual(model.normalize(5, 4), 1)
        self.assertEqual(model.normalize(model.SUM_MAX, model.WEIGHT_MAX), 255)

    def test_interpolation_by_hand(self):
        slice_model = SliceModel()
        configure(slice_model, 0, 0, 0, su=4, sv=1, cw=1)
        # points (0,0) (0,1) (1,0) (1,1) are table words 0 and 1
        table_word(slice_model, 0, 0, point(0, -1), point(64, 0))
        table_word(slice_model, 0, 1, point(128, 0), point(255, 0))
        config = slice_model.beamlet(0)
        # A = 64 x 4 x 1 + 128 x 12 x 1 + 255 x 4 x 1 = 2812, (2812 + 16) >> 5 = 88
        self.assertEqual(slice_model.offsets(0, config, 4, 1)[0], 88)
        # dy: A = -1 x 16 x 2 = -32, (-32 + 16) >> 5 = -1 with an arithmetic shift
        self.assertEqual(slice_model.offsets(0, config, 0, 0)[1], -1)

    def test_table_region_mask_and_value(self):
        slice_model = SliceModel()
        configure(slice_model, 2, 0, 0, cw=1, mask=0xF0, value=0x50)
        table_word(slice_model, 0, 0x53, point(1, 2), point(-3, -4))
        config = slice_model.beamlet(2)
        # point (3, 1) is n = 7, word (7 >> 1) & 0x0f | 0x50 = 0x53, half 1
        self.assertEqual(slice_model.control_point(0, config, 3, 1), (-3, -4))
        self.assertEqual(slice_model.control_point(0, config, 3, 0), (1, 2))


class Footprint(unittest.TestCase):
    def setUp(self):
        self.model = SliceModel()
        self.model.write(model.SCAN, scan_register(8, 2))
        self.model.write(model.ORIGIN_MIN, 6)

    def test_integer_position_lands_whole(self):
        configure(self.model, 0, 5, 6)
        pixels = tuple(10 + i for i in range(16))
        (result,) = self.model.process([beat(0, 0, pixels, last=True)])
        self.assertEqual(set(result.accumulators), {(6, 5 + i) for i in range(16)})
        for i, pixel in enumerate(pixels):
            self.assertEqual(result.accumulators[(6, 5 + i)], [pixel * 255, 255])
        self.assertEqual(output_row(result, 6)[5:21], list(pixels))
        self.assertEqual(output_row(result, 7), [0] * 64)

    def test_half_pixel_offset_splits_weight(self):
        self.model.write(model.SCAN, scan_register(8, 2, warp=True, ramp=True))
        # dx runs from 0 at u = 0 to one pixel at u = 16, so u = 8 sits half a pixel right
        configure(self.model, 0, 5, 6, su=4, sv=0, cw=1, slope=255, field_last=8)
        table_word(self.model, 0, 0, point(0, 0), point(256, 0))
        table_word(self.model, 0, 1, point(0, 0), point(256, 0))
        (result,) = self.model.process([beat(0, 0, 200, start_x=8, last=True)])
        # (128 x 256 x 255) >> 16 = 127 to each of X = 13 and 14, nothing from u > field_last
        self.assertEqual(result.accumulators, {(6, 13): [200 * 127, 127], (6, 14): [200 * 127, 127]})
        self.assertEqual(output_row(result, 6)[13:15], [200, 200])

    def test_saturation_and_clamp(self):
        for beamlet in range(17):
            configure(self.model, beamlet, 0, 6)
        beats = [beat(b, 0, 255, last=(b == 16)) for b in range(17)]
        (result,) = self.model.process(beats)
        self.assertEqual(result.accumulators[(6, 0)], [model.SUM_MAX, model.WEIGHT_MAX])
        # (2^20 - 1 + 2047) / 4095 rounds to 256, which must not wrap to 0
        self.assertEqual(output_row(result, 6)[:16], [255] * 16)
        self.assertEqual(self.model.read(model.STATUS) & 1, 1)
        self.model.write(model.STATUS, 1)
        self.assertEqual(self.model.read(model.STATUS) & 1, 0)

    def test_weight_saturation_alone(self):
        for beamlet in range(17):
            configure(self.model, beamlet, 0, 6)
        (result,) = self.model.process([beat(b, 0, 10, last=(b == 16)) for b in range(17)])
        self.assertEqual(result.accumulators[(6, 0)], [17 * 2550, model.WEIGHT_MAX])
        self.assertEqual(output_row(result, 6)[0], (43350 + 2047) // 4095)
        self.assertTrue(self.model.saturated)

    def test_negative_x_dropped(self):
        configure(self.model, 0, 48, 6)
        configure(self.model, 1, -1, 6)
        (result,) = self.model.process([beat(0, 0, 50), beat(1, 0, 90, last=True)])
        self.assertEqual(self.model.drop_x, 1)
        self.assertEqual(result.accumulators[(6, 63)], [50 * 255, 255])
        self.assertEqual(result.accumulators[(6, 0)], [90 * 255, 255])
        self.assertNotIn((6, -1), result.accumulators)

    def test_east_edge_dropped(self):
        configure(self.model, 0, 50, 6)
        self.model.process([beat(0, 0, 50, last=True)])
        self.assertEqual(self.model.drop_x, 2)

    def test_row_outside_reach_dropped(self):
        self.model.write(model.SCAN, scan_register(8, 1, warp=True))
        configure(self.model, 0, 0, 6, cw=1)
        table_word(self.model, 0, 0, point(0, -512), point(0, -512))
        table_word(self.model, 0, 1, point(0, -512), point(0, -512))
        (result,) = self.model.process([beat(0, 0, 10, last=True)])
        self.assertEqual(self.model.drop_y, 16)
        self.assertEqual(result.accumulators, {})


class Rows(unittest.TestCase):
    def test_row_pair_rule(self):
        slice_model = SliceModel()
        slice_model.write(model.SCAN, scan_register(8, 2))
        slice_model.write(model.ORIGIN_MIN, 5)
        configure(slice_model, 0, 0, 5)
        (result,) = slice_model.process([beat(0, 0, 1), beat(0, 1, 2, last=True)])
        # B0 = (5 - 2) rounded down to 2; top = 5 + 8 + 3 = 16 beats R - 1 = 10; pair (16, 17)
        self.assertEqual((result.first_row, result.last_row), (2, 17))
        self.assertEqual(len(result.beats), 16 * 4)
        self.assertEqual([b.row for b in result.beats[::4]], list(range(2, 18)))

    def test_dropped_last_line_ends_at_top(self):
        slice_model = SliceModel(lanes=1)
        slice_model.write(model.SCAN, scan_register(8, 2))
        slice_model.write(model.ORIGIN_MIN, 5)
        configure(slice_model, 0, 0, 5)
        beats = [beat(0, 0, 1), beat(0, 1, 2), beat(20, 3, 3, last=True)]
        (result,) = slice_model.process(beats)
        # the dropped beat on line 3 ends the scan but leaves v_last at 1, so top = 16 gives the last pair
        self.assertTrue(result.closed)
        self.assertEqual((result.first_row, result.last_row), (2, 17))
        self.assertEqual(slice_model.drop_beat, 1)
        self.assertEqual(slice_model.pixels_issued, 32)

    def test_dropped_lines_move_neither_base_nor_bound(self):
        slice_model = SliceModel(lanes=1)
        slice_model.write(model.SCAN, scan_register(4, 4))
        configure(slice_model, 0, 0, 0)
        beats = [beat(b, 5, 9) for b in range(16, 32, 3)]
        beats += [beat(0, line, 10 + line, last=(line == 8)) for line in (7, 8)]
        beats += [beat(0, line, 20 + line) for line in range(5, 10)]
        beats += [beat(b, 13, 9, last=(b == 31)) for b in range(16, 32)]
        beats += [beat(20, 2, 9), beat(21, 3, 9, last=True)]
        beats += [beat(0, 1, 30, last=True)]
        first, second, dropped_only, after = slice_model.process(beats)
        # B0 = 7 x 4 - 4 = 24 from the first steered line, not 16 from line 5
        self.assertEqual((first.first_row, first.last_row), (24, 37))
        # top = 9 x 4 + 5 = 41 is the last row, and line 13 adds no pair (46, 47)
        self.assertEqual((second.first_row, second.last_row), (16, 41))
        self.assertTrue(dropped_only.closed)
        self.assertEqual(dropped_only.beats, [])
        self.assertEqual((after.first_row, after.last_row), (0, 9))
        self.assertEqual(slice_model.drop_beat, 6 + 16 + 2)
        self.assertEqual(slice_model.pixels_issued, 16 * 8)
        self.assertEqual(slice_model.read(model.STATUS), 8)

    def test_open_scan_leaves_retired_pairs_only(self):
        slice_model = SliceModel()
        slice_model.write(model.SCAN, scan_register(8, 4))
        slice_model.write(model.ORIGIN_MIN, 4)
        configure(slice_model, 0, 0, 4)
        (result,) = slice_model.process([beat(0, line, 7) for line in range(3)])
        # R = 4 + 16 - 4 = 16, pairs with 2k + 1 < 16
        self.assertFalse(result.closed)
        self.assertEqual((result.first_row, result.last_row), (0, 15))

    def test_second_scan_starts_from_zero(self):
        slice_model = SliceModel()
        slice_model.write(model.SCAN, scan_register(8, 2))
        slice_model.write(model.ORIGIN_MIN, 6)
        configure(slice_model, 0, 0, 6)
        first, second = slice_model.process([beat(0, 0, 100, last=True), beat(0, 0, 20, last=True)])
        self.assertEqual(output_row(first, 6)[:16], [100] * 16)
        self.assertEqual(output_row(second, 6)[:16], [20] * 16)


class Registers(unittest.TestCase):
    def test_table_staging_and_reads(self):
        slice_model = SliceModel()
        base = model.TABLE_BASE + model.TABLE_LANE_STRIDE
        slice_model.write(base + 10, 0x11111111)
        self.assertEqual(slice_model.tables[1][5], 0)
        slice_model.write(base + 11, 0x22222222)
        self.assertEqual(slice_model.tables[1][5], 0x2222222211111111)
        self.assertEqual(slice_model.read(base + 10), 0x11111111)
        self.assertEqual(slice_model.read(base + 11), 0x22222222)

    def test_unused_bits_and_addresses(self):
        slice_model = SliceModel(lanes=1)
        slice_model.write(0, 0xFFFFFFFF)
        self.assertEqual(slice_model.read(0), 0xFFFF00FF)
        slice_model.write(3, 0x1234)
        self.assertEqual(slice_model.read(3), 0)
        slice_model.write(model.TABLE_BASE + model.TABLE_LANE_STRIDE, 5)
        self.assertEqual(slice_model.read(model.TABLE_BASE + model.TABLE_LANE_STRIDE), 0)

    def test_beamlets_without_a_lane(self):
        slice_model = SliceModel(lanes=1)
        slice_model.write(8 * 4, 0x00030010)
        slice_model.write(8 * 20, 0x00070020)
        slice_model.write(8 * 20 + 1, 0xFFFF0777)
        self.assertEqual(slice_model.read(8 * 4), 0x00030010)
        self.assertEqual(slice_model.read(8 * 20), 0)
        self.assertEqual(slice_model.read(8 * 20 + 1), 0)
        self.assertEqual(slice_model.beamlet_registers[20], [0, 0, 0])
        two_lanes = SliceModel()
        two_lanes.write(8 * 20, 0x00070020)
        self.assertEqual(two_lanes.read(8 * 20), 0x00070020)

    def test_counters_saturate_and_clear(self):
        slice_model = SliceModel(lanes=1)
        slice_model.drop_beat = model.COUNTER_MAX
        slice_model.process([beat(31, 0, 0, last=True)])
        self.assertEqual(slice_model.read(model.DROP_BEAT), model.COUNTER_MAX)
        slice_model.write(model.DROP_BEAT, 0)
        self.assertEqual(slice_model.read(model.DROP_BEAT), 0)


class Dropped(unittest.TestCase):
    def setUp(self):
        self.model = SliceModel()
        self.model.write(model.SCAN, scan_register(8, 1))
        self.model.write(model.ORIGIN_MIN, 6)

    def status(self):
        return self.model.read(model.STATUS)

    def test_set_by_a_drop_for_x_alone(self):
        configure(self.model, 0, 50, 6)
        self.assertEqual(self.status(), 0)
        self.model.process([beat(0, 0, 50, last=True)])
        self.assertEqual((self.model.drop_beat, self.model.drop_x, self.model.drop_y), (0, 2, 0))
        self.assertEqual(self.status(), 8)

    def test_set_by_a_drop_for_y_alone(self):
        self.model.write(model.SCAN, scan_register(8, 1, warp=True))
        configure(self.model, 0, 0, 6, cw=1)
        table_word(self.model, 0, 0, point(0, -512), point(0, -512))
        table_word(self.model, 0, 1, point(0, -512), point(0, -512))
        self.model.process([beat(0, 0, 10, last=True)])
        self.assertEqual((self.model.drop_beat, self.model.drop_x, self.model.drop_y), (0, 0, 16))
        self.assertEqual(self.status(), 8)

    def test_set_by_a_beat_dropped_for_its_beamlet(self):
        slice_model = SliceModel(lanes=1)
        slice_model.process([beat(20, 0, 10, last=True)])
        self.assertEqual((slice_model.drop_beat, slice_model.drop_x, slice_model.drop_y), (1, 0, 0))
        self.assertEqual(slice_model.read(model.STATUS), 8)

    def test_held_until_a_write_of_bit_3(self):
        configure(self.model, 0, 50, 6)
        configure(self.model, 1, 0, 6)
        self.model.process([beat(0, 0, 50, last=True), beat(1, 0, 60, last=True)])
        self.assertEqual(self.status(), 8)
        for address, data in ((model.STATUS, 0), (model.STATUS, 1), (model.STATUS, 0xFFFFFFF7), (model.DROP_X, 0)):
            self.model.write(address, data)
            self.assertEqual(self.status(), 8)
        self.assertEqual(self.model.drop_x, 0)
        self.model.write(model.STATUS, 8)
        self.assertEqual(self.status(), 0)

    def test_saturated_and_dropped_clear_apart(self):
        for beamlet in range(18):
            configure(self.model, beamlet, 0 if beamlet < 17 else 60, 6)
        self.model.process([beat(b, 0, 255, last=(b == 17)) for b in range(18)])
        self.assertEqual(self.status(), 9)
        self.model.write(model.STATUS, 8)
        self.assertEqual(self.status(), 1)
        self.model.process([beat(17, 0, 255, last=True)])
        self.model.write(model.STATUS, 1)
        self.assertEqual(self.status(), 8)

    def test_set_with_the_counter_saturated(self):
        configure(self.model, 0, 60, 6)
        self.model.drop_x = model.COUNTER_MAX
        self.model.process([beat(0, 0, 50, last=True)])
        self.assertEqual(self.model.read(model.DROP_X), model.COUNTER_MAX)
        self.assertEqual(self.status(), 8)


class Workload(unittest.TestCase):
    def test_every_footprint_has_four_pixels(self):
        slice_model = SliceModel()
        for address, data in model.workload_writes():
            slice_model.write(address, data)
        results = slice_model.process(model.workload_beats())
        self.assertEqual(slice_model.warnings, [])
        self.assertEqual((slice_model.unsent, slice_model.drop_x, slice_model.drop_y), (0, 0, 0))
        self.assertEqual([r.closed for r in results], [True, True])
        self.assertEqual(slice_model.pixels_issued, 16 * 32 * sum(model.WORKLOAD_SCANS))

    def test_command_line_round_trip(self):
        with tempfile.TemporaryDirectory() as folder:
            configuration = os.path.join(folder, "configuration.txt")
            beats = os.path.join(folder, "beats.txt")
            output = os.path.join(folder, "expected.txt")
            self.assertEqual(model.main(["workload", configuration, beats]), 0)
            self.assertEqual(model.main(["run", configuration, beats, "--output", output]), 0)
            with open(output) as stream:
                lines = stream.read().splitlines()
        self.assertEqual(lines[0], "scan 0 rows 0 201 closed")
        self.assertEqual(sum(line.startswith("out ") for line in lines), (202 + 170) * 4)
        self.assertIn("read 0x0106 0x%08x PIXELS" % (16 * 32 * 44), lines)

    def test_bad_beat_line_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "beats.txt")
            with open(path, "w") as stream:
                stream.write("beat 40 0 0 0 00\n")
            with self.assertRaises(ValueError):
                model.read_beats(path)


if __name__ == "__main__":
    unittest.main()
