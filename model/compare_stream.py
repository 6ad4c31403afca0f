#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bia_model import BEAT_PIXELS, REGISTER_NAMES, Beat, SliceModel, unpack_pixels  # noqa: E402

PAIR_BEATS = 8
END = 1 << 62


class StreamError(Exception):
    pass


def number(text, low, high, path, line_number):
    try:
        value = int(text, 0)
    except ValueError:
        raise StreamError("%s:%d: '%s' is not a number" % (path, line_number, text))
    if not low <= value <= high:
        raise StreamError("%s:%d: %s outside %d to %d" % (path, line_number, text, low, high))
    return value


def data_field(text, path, line_number):
    if len(text) != 2 * BEAT_PIXELS:
        raise StreamError("%s:%d: data '%s' is not %d hex digits" % (path, line_number, text, 2 * BEAT_PIXELS))
    return number("0x" + text, 0, (1 << (8 * BEAT_PIXELS)) - 1, path, line_number)


# one record a line: run, write, beat, out, read, end
FIELD_COUNTS = {"run": 3, "write": 3, "beat": 7, "out": 5, "read": 3, "end": 1}


def read_stream(path):
    if not os.path.isfile(path):
        raise StreamError("%s: no such file" % path)
    records = []
    ended = False
    last_cycle = {"beat": -1, "out": -1}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if ended:
                raise StreamError("%s:%d: record after end" % (path, line_number))
            if kind == "reset":
                raise StreamError("%s:%d: the stream has a reset, which the model does not follow" % (path, line_number))
            if FIELD_COUNTS.get(kind) != len(fields):
                raise StreamError("%s:%d: unparsed line '%s'" % (path, line_number, line.rstrip()))
            if kind == "run":
                record = (kind, fields[1], fields[2])
            elif kind in ("write", "read"):
                record = (kind, number(fields[1], 0, 0xFFFF, path, line_number),
                          number(fields[2], 0, 0xFFFFFFFF, path, line_number))
            elif kind == "beat":
                record = (kind, number(fields[1], 0, 1 << 62, path, line_number),
                          Beat(number(fields[2], 0, 31, path, line_number), number(fields[3], 0, 255, path, line_number),
                               number(fields[4], 0, 4095, path, line_number), bool(number(fields[5], 0, 1, path, line_number)),
                               unpack_pixels(data_field(fields[6], path, line_number))))
            elif kind == "out":
                record = (kind, number(fields[1], 0, 1 << 62, path, line_number), number(fields[2], 0, 0xFFFF, path, line_number),
                          number(fields[3], 0, 3, path, line_number), unpack_pixels(data_field(fields[4], path, line_number)))
            else:
                record = (kind,)
                ended = True
            if kind in last_cycle:
                if record[1] < last_cycle[kind]:
                    raise StreamError("%s:%d: cycle %d before the previous %s record's" % (path, line_number, record[1], kind))
                last_cycle[kind] = record[1]
            records.append(record + (line_number,))
    if not records:
        raise StreamError("%s: empty" % path)
    if not ended:
        raise StreamError("%s: no end record, so the run stopped early" % path)
    return records


def expected_pairs(result, scan):
    pairs = []
    for index in range(0, len(result.beats), PAIR_BEATS):
        beats = result.beats[index:index + PAIR_BEATS]
        pairs.append((scan, beats[0].row & ~1, {(beat.row, beat.column): beat.pixels for beat in beats}, result))
    return pairs


def sent_pairs(outputs):
    pairs = []
    for cycle, row, column, pixels, line_number in outputs:
        pair = row & ~1
        if not pairs or pairs[-1][0] != pair or len(pairs[-1][1]) == PAIR_BEATS:
            pairs.append((pair, [], line_number))
        pairs[-1][1].append((row, column, pixels, line_number))
    return pairs


def pixel_text(row, column, sent, expected, result):
    parts = []
    for index in range(BEAT_PIXELS):
        if sent[index] != expected[index]:
            x = BEAT_PIXELS * column + index
            total, weight = result.accumulators.get((row, x), (0, 0))
            parts.append("x %d: rtl %d model %d (sum %d weight %d)" % (x, sent[index], expected[index], total, weight))
    return "; ".join(parts)


def compare_outputs(expected, sent, differences):
    for index in range(max(len(expected), len(sent))):
        if index >= len(sent):
            scan, pair = expected[index][:2]
            differences.append((END, "rtl sent %d row pairs, the model expects %d: pair %d of scan %d missing"
                                % (len(sent), len(expected), pair, scan)))
            return
        pair, beats, line_number = sent[index]
        if index >= len(expected):
            differences.append((line_number, "line %d: rtl sent pair %d beyond the %d pairs that the model expects"
                                % (line_number, pair, len(expected))))
            return
        scan, expected_pair, expected_beats, result = expected[index]
        if pair != expected_pair:
            differences.append((line_number, "line %d: rtl sent pair %d where the model expects pair %d of scan %d"
                                % (line_number, pair, expected_pair, scan)))
            continue
        seen = set()
        for row, column, pixels, beat_line in beats:
            key = (row, column)
            if key in seen:
                differences.append((beat_line, "line %d: rtl sent row %d column %d twice" % (beat_line, row, column)))
            seen.add(key)
            if key in expected_beats and pixels != expected_beats[key]:
                differences.append((beat_line, "line %d: row %d column %d of scan %d differs: %s" % (
                    beat_line, row, column, scan, pixel_text(row, column, pixels, expected_beats[key], result))))
        for row, column in sorted(set(expected_beats) - seen):
            differences.append((line_number, "pair at line %d: row %d column %d of scan %d not sent"
                                % (line_number, row, column, scan)))


def compare(records, lanes):
    model = SliceModel(lanes)
    expected = []
    outputs = []
    differences = []
    scans = 0
    reads = 0
    name = "stream"
    for record in records:
        kind, line_number = record[0], record[-1]
        if kind == "run":
            name = "%s seed %s" % (record[1], record[2])
        elif kind == "write":
            model.write(record[1], record[2])
        elif kind == "beat":
            result = model.push(record[2])
            if result is not None:
                expected.extend(expected_pairs(result, scans))
                scans += 1
        elif kind == "out":
            outputs.append(record[1:])
        elif kind == "read":
            reads += 1
            value = model.read(record[1])
            if value != record[2]:
                differences.append((line_number, "line %d: read of 0x%04x %s: rtl 0x%08x model 0x%08x" % (
                    line_number, record[1], REGISTER_NAMES.get(record[1], ""), record[2], value)))
        elif model.scan is not None:
            expected.extend(expected_pairs(model.close_scan(closed=False), scans))
            scans += 1
    sent = sent_pairs(outputs)
    compare_outputs(expected, sent, differences)
    summary = "%s: %d fs beats in %d row pairs of %s, %d reads" % (
        name, len(outputs), len(sent), "1 scan" if scans == 1 else "%d scans" % scans, reads)
    differences.sort(key=lambda difference: difference[0])
    return summary, [text for line_number, text in differences], model.warnings


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Compare dumped bench streams with the reference model.")
    parser.add_argument("streams", nargs="+", help="stream files of bench runs with +dump")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    parser.add_argument("--show", type=int, default=10, help="differences printed per stream")
    options = parser.parse_args(arguments)

    failed = 0
    for path in options.streams:
        try:
            records = read_stream(path)
        except StreamError as error:
            print("FAIL %s" % error)
            failed += 1
            continue
        summary, differences, warnings = compare(records, options.lanes)
        for message in warnings:
            print("note: %s: %s" % (path, message))
        if differences:
            failed += 1
            print("FAIL %s, %d difference%s" % (summary, len(differences), "" if len(differences) == 1 else "s"))
            for text in differences[:options.show]:
                print("  " + text)
        else:
            print("PASS %s, all equal" % summary)
    print("%d passed, %d failed" % (len(options.streams) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
