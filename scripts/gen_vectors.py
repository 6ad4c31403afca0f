#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import bia_model  # noqa: E402


def write_hex(path, command, layout, words, digits):
    with open(path, "w") as stream:
        stream.write("// %s\n" % command)
        stream.write("// %d words of %d bits: %s\n" % (len(words), 4 * digits, layout))
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="Write the reference workload as $readmemh vectors.")
    parser.add_argument("directory", help="output folder, normally tb/vectors")
    options = parser.parse_args()
    command = " ".join(["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])

    writes = bia_model.workload_writes()
    beats = bia_model.workload_beats()
    model = bia_model.SliceModel(lanes=2)
    for address, data in writes:
        model.write(address, data)
    results = model.process(beats)

    # the workload must land every pixel on four accumulators
    problems = list(model.warnings)
    if model.drop_x or model.drop_y or model.drop_beat:
        problems.append("workload drops footprint pixels or beats")
    if model.unsent:
        problems.append("workload has %d footprint pixels of weight 0" % model.unsent)
    if model.saturated:
        problems.append("workload saturates an accumulator")
    if len(results) != len(bia_model.WORKLOAD_SCANS) or not all(result.closed for result in results):
        problems.append("workload does not close every scan")
    if problems:
        for problem in problems:
            print("gen_vectors: " + problem, file=sys.stderr)
        return 1

    os.makedirs(options.directory, exist_ok=True)

    configuration = [(address << 32) | data for address, data in writes]
    write_hex(
        os.path.join(options.directory, "workload_config.hex"),
        command,
        "ring writes {address[47:32], data[31:0]} in order",
        configuration,
        12,
    )

    beat_words = [
        (int(beat.last) << 156)
        | (beat.beamlet << 148)
        | (beat.start_x << 140)
        | (beat.start_y << 128)
        | bia_model.pack_pixels(beat.pixels)
        for beat in beats
    ]
    write_hex(
        os.path.join(options.directory, "workload_beats.hex"),
        command,
        "det_ beats {last[159:156], beamlet[155:148], start_x[147:140], start_y[139:128], data[127:0]} in order",
        beat_words,
        40,
    )

    expected = []
    for scan, result in enumerate(results):
        for beat in result.beats:
            expected.append((scan << 148) | (beat.row << 132) | (beat.column << 128) | bia_model.pack_pixels(beat.pixels))
    write_hex(
        os.path.join(options.directory, "workload_expected.hex"),
        command,
        "fs_ beats {scan[151:148], row[147:132], column[131:128], data[127:0]}, pairs ascending, "
        "free order within a pair",
        expected,
        38,
    )

    counters = [(address << 32) | value for address, value in model.counters()]
    write_hex(
        os.path.join(options.directory, "workload_counters.hex"),
        command,
        "register reads after the last scan {address[47:32], data[31:0]}",
        counters,
        12,
    )

    rows = ", ".join("scan %d rows %d to %d" % (index, result.first_row, result.last_row) for index, result in enumerate(results))
    print("gen_vectors: %d writes, %d beats in, %d beats out (%s)" % (len(writes), len(beats), len(expected), rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
