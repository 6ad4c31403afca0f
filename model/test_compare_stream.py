import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bia_model as model  # noqa: E402
import compare_stream  # noqa: E402
from bia_model import Beat, SliceModel, pack_pixels  # noqa: E402

WRITES = [
    (0x0000, 0x0003_0000 | 2),
    (model.SCAN, 2 | (1 << 8)),
    (model.ORIGIN_MIN, 3),
]
BEATS = [
    Beat(0, 0, 0, False, tuple(range(16))),
    Beat(0, 16, 1, True, tuple(range(100, 116))),
]


def stream_lines():
    slice_model = SliceModel()
    lines = ["run unit 1"]
    for address, data in WRITES:
        slice_model.write(address, data)
        lines.append("write 0x%04x 0x%08x" % (address, data))
    results = []
    for cycle, beat in enumerate(BEATS):
        lines.append("beat %d %d %d %d %d %032x" % (
            10 + cycle, beat.beamlet, beat.start_x, beat.start_y, int(beat.last), pack_pixels(beat.pixels)))
        result = slice_model.push(beat)
        if result is not None:
            results.append(result)
    cycle = 100
    for result in results:
        # rtl order inside a pair is free, so the odd row goes first
        for index in range(0, len(result.beats), 8):
            pair = result.beats[index:index + 8]
            for beat in pair[4:] + pair[:4]:
                lines.append("out %d %d %d %032x" % (cycle, beat.row, beat.column, pack_pixels(beat.pixels)))
                cycle += 1
    for address, value in slice_model.counters():
        lines.append("read 0x%04x 0x%08x" % (address, value))
    lines.append("end")
    return lines


class Stream(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lines = stream_lines()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, lines, name="stream.txt"):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as stream:
            stream.write("".join(line + "\n" for line in lines))
        return path

    def main(self, path):
        with contextlib.redirect_stdout(io.StringIO()):
            return compare_stream.main([path])

    def differences(self, lines):
        return compare_stream.compare(compare_stream.read_stream(self.write(lines)), 2)[1]

    def first(self, kind):
        return next(index for index, line in enumerate(self.lines) if line.startswith(kind + " "))

    def test_own_stream_matches(self):
        self.assertEqual(self.differences(self.lines), [])
        self.assertEqual(self.main(self.write(self.lines)), 0)

    def test_flipped_pixel_differs(self):
        index = self.first("out") + 5
        fields = self.lines[index].split()
        fields[4] = "%032x" % (int(fields[4], 16) ^ (1 << 40))
        self.lines[index] = " ".join(fields)
        differences = self.differences(self.lines)
        self.assertEqual(len(differences), 1)
        self.assertIn("differs", differences[0])
        self.assertEqual(self.main(self.write(self.lines)), 1)

    def test_missing_beat_and_pair(self):
        index = self.first("out")
        self.assertEqual(len(self.differences(self.lines[:index] + self.lines[index + 1:])), 1)
        last = max(index for index, line in enumerate(self.lines) if line.startswith("out "))
        differences = self.differences(self.lines[:last - 7] + self.lines[last + 1:])
        self.assertIn("missing", differences[0])

    def test_counter_differs(self):
        index = next(index for index, line in enumerate(self.lines) if line.startswith("read 0x0106 "))
        self.lines[index] = "read 0x0106 0x00000000"
        differences = self.differences(self.lines)
        self.assertEqual(len(differences), 1)
        self.assertIn("PIXELS", differences[0])

    def test_bad_streams_fail(self):
        out = self.first("out")
        beat = self.first("beat")
        cases = {
            "missing": None,
            "empty": [],
            "unparsed": self.lines[:3] + ["write 0x0100"] + self.lines[3:],
            "unknown": self.lines[:3] + ["pixel 1 2 3"] + self.lines[3:],
            "short data": self.lines[:out] + [self.lines[out][:-1]] + self.lines[out + 1:],
            "no end": self.lines[:-1],
            "after end": self.lines + ["read 0x0106 0x00000000"],
            "reset": self.lines[:beat] + ["reset det"] + self.lines[beat:],
            "cycle order": self.lines[:beat] + [self.lines[beat + 1], self.lines[beat]] + self.lines[beat + 2:],
        }
        for name, lines in cases.items():
            with self.subTest(name):
                path = os.path.join(self.folder.name, "none.txt") if lines is None else self.write(lines, name + ".txt")
                with self.assertRaises(compare_stream.StreamError):
                    compare_stream.read_stream(path)
                self.assertEqual(self.main(path), 1)


if __name__ == "__main__":
    unittest.main()
