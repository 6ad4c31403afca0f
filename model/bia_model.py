#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple

WINDOW_COLUMNS = 64
WINDOW_ROWS = 32
BEAT_PIXELS = 16
BEAMLETS = 32
SUM_MAX = (1 << 20) - 1
WEIGHT_MAX = (1 << 12) - 1
COUNTER_MAX = 0xFFFF

SCAN = 0x0100
ORIGIN_MIN = 0x0101
STATUS = 0x0102
DROP_BEAT = 0x0103
DROP_X = 0x0104
DROP_Y = 0x0105
PIXELS = 0x0106
TABLE_BASE = 0x8000
TABLE_LANE_STRIDE = 0x200
TABLE_WORDS = 256

BEAMLET_FIELD_MASKS = (0xFFFF00FF, 0xFFFF0777, 0x0000FFFF)
SCAN_FIELD_MASK = 0x00030F3F

REGISTER_NAMES = {
    SCAN: "SCAN",
    ORIGIN_MIN: "ORIGIN_MIN",
    STATUS: "STATUS",
    DROP_BEAT: "DROP_BEAT",
    DROP_X: "DROP_X",
    DROP_Y: "DROP_Y",
    PIXELS: "PIXELS",
}

Beat = namedtuple("Beat", "beamlet start_x start_y last pixels")
OutputBeat = namedtuple("OutputBeat", "row column pixels")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalize(total, weight):
    if weight == 0:
        return 0
    return min(255, (total + weight // 2) // weight)


def pack_pixels(pixels):
    return sum((pixel & 0xFF) << (8 * index) for index, pixel in enumerate(pixels))


def unpack_pixels(data):
    return tuple((data >> (8 * index)) & 0xFF for index in range(BEAT_PIXELS))


class BeamletConfig:
    def __init__(self, origin, grid, ramp):
        self.origin_x = signed(origin, 8)
        self.origin_y = (origin >> 16) & 0xFFFF
        self.su = grid & 7
        self.sv = (grid >> 4) & 7
        self.cw = (grid >> 8) & 7
        self.table_mask = (grid >> 16) & 0xFF
        self.table_value = (grid >> 24) & 0xFF
        self.slope = ramp & 0xFF
        self.field_last = (ramp >> 8) & 0xFF


class ScanConfig:
    def __init__(self, register):
        self.line_step = register & 0x3F
        self.bound = (register >> 8) & 0xF
        self.warp_enable = bool((register >> 16) & 1)
        self.ramp_enable = bool((register >> 17) & 1)


class ScanResult:
    def __init__(self, first_row, last_row, beats, accumulators, closed):
        self.first_row = first_row
        self.last_row = last_row
        self.beats = beats
        self.accumulators = accumulators
        self.closed = closed


class OpenScan:
    def __init__(self, first_line):
        self.base = None
        self.first_line = None
        self.last_line = None
        self.newest_line = first_line
        self.top = None
        self.accumulators = {}
        self.origins_y = set()
        self.runs = set()


class SliceModel:
    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("LANES must be 1 or 2")
        self.lanes = lanes
        self.beamlet_registers = [[0, 0, 0] for _ in range(BEAMLETS)]
        self.scan_register = 0
        self.origin_min = 0
        self.saturated = False
        self.dropped = False
        self.drop_beat = 0
        self.drop_x = 0
        self.drop_y = 0
        self.pixels_issued = 0
        self.unsent = 0
        self.tables = [[0] * TABLE_WORDS for _ in range(lanes)]
        self.staging = [0] * lanes
        self.scan = None
        self.warnings = []

    # register ring accesses

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address < 8 * BEAMLETS:
            beamlet, register = divmod(address, 8)
            if register < 3 and beamlet < 16 * self.lanes:
                self.configuration_write_check(address)
                self.beamlet_registers[beamlet][register] = data & BEAMLET_FIELD_MASKS[register]
        elif address == SCAN:
            self.configuration_write_check(address)
            self.scan_register = data & SCAN_FIELD_MASK
        elif address == ORIGIN_MIN:
            self.configuration_write_check(address)
            self.origin_min = data & 0xFFFF
        elif address == STATUS:
            if data & 1:
                self.saturated = False
            if data & 8:
                self.dropped = False
        elif address == DROP_BEAT:
            self.drop_beat = 0
        elif address == DROP_X:
            self.drop_x = 0
        elif address == DROP_Y:
            self.drop_y = 0
        elif address == PIXELS:
            self.pixels_issued = 0
        elif TABLE_BASE <= address < TABLE_BASE + TABLE_LANE_STRIDE * self.lanes:
            self.configuration_write_check(address)
            lane, offset = divmod(address - TABLE_BASE, TABLE_LANE_STRIDE)
            word, half = divmod(offset, 2)
            if half == 0:
                self.staging[lane] = data
            else:
                self.tables[lane][word] = (data << 32) | self.staging[lane]

    def read(self, address):
        address &= 0xFFFF
        if address < 8 * BEAMLETS:
            beamlet, register = divmod(address, 8)
            if register < 3 and beamlet < 16 * self.lanes:
                return self.beamlet_registers[beamlet][register]
            return 0
        if address == SCAN:
            return self.scan_register
        if address == ORIGIN_MIN:
            return self.origin_min
        if address == STATUS:
            return int(self.saturated) | (int(self.scan is not None) << 1) | (int(self.dropped) << 3)
        if address == DROP_BEAT:
            return self.drop_beat
        if address == DROP_X:
            return self.drop_x
        if address == DROP_Y:
            return self.drop_y
        if address == PIXELS:
            return self.pixels_issued
        if TABLE_BASE <= address < TABLE_BASE + TABLE_LANE_STRIDE * self.lanes:
            lane, offset = divmod(address - TABLE_BASE, TABLE_LANE_STRIDE)
            word, half = divmod(offset, 2)
            return (self.tables[lane][word] >> (32 * half)) & 0xFFFFFFFF
        return 0

    def configuration_write_check(self, address):
        if self.scan is not None:
            self.warn("write of 0x%04x while a scan is active" % address)

    def warn(self, message):
        self.warnings.append(message)

    # warp arithmetic

    def beamlet(self, number):
        return BeamletConfig(*self.beamlet_registers[number])

    def lane_of(self, beamlet):
        return beamlet & 1 if self.lanes == 2 else 0

    def control_point(self, lane, config, row, column):
        index = (row << config.cw) + column
        address = (((index >> 1) % TABLE_WORDS) & ~config.table_mask & 0xFF) | (
            config.table_value & config.table_mask
        )
        bits = (self.tables[lane][address] >> (32 * (index & 1))) & 0xFFFFFFFF
        return signed(bits, 16), signed(bits >> 16, 16)

    def offsets(self, lane, config, u, v):
        su, sv = config.su, config.sv
        size_u, size_v = 1 << su, 1 << sv
        cell, fraction_u = u >> su, u & (size_u - 1)
        grid_row, fraction_v = v >> sv, v & (size_v - 1)
        p00 = self.control_point(lane, config, grid_row, cell)
        p01 = self.control_point(lane, config, grid_row, cell + 1)
        p10 = self.control_point(lane, config, grid_row + 1, cell)
        p11 = self.control_point(lane, config, grid_row + 1, cell + 1)
        result = []
        for part in (0, 1):
            total = (
                p00[part] * (size_u - fraction_u) * (size_v - fraction_v)
                + p01[part] * fraction_u * (size_v - fraction_v)
                + p10[part] * (size_u - fraction_u) * fraction_v
                + p11[part] * fraction_u * fraction_v
            )
            result.append((total + (1 << (su + sv - 1))) >> (su + sv))
        return result

    @staticmethod
    def ramp(config, scan_config, u):
        if not scan_config.ramp_enable:
            return 255
        if u > config.field_last:
            return 0
        return min(255, config.slope * (1 + min(u, config.field_last - u)))

    # beats

    def push(self, beat):
        scan_config = ScanConfig(self.scan_register)
        if self.scan is None:
            self.scan = OpenScan(beat.start_y)
        scan = self.scan
        if beat.start_y < scan.newest_line:
            self.warn("line %d after line %d in one scan" % (beat.start_y, scan.newest_line))
        scan.newest_line = beat.start_y

        # A beat dropped for its beamlet number never reaches the drain, so only steered beats set the
        # base and the last line.
        if beat.beamlet >= 16 * self.lanes:
            self.drop_beat = min(COUNTER_MAX, self.drop_beat + 1)
            self.dropped = True
        else:
            if scan.base is None:
                reach = self.origin_min + beat.start_y * scan_config.line_step - scan_config.bound
                if reach < 0:
                    self.warn("first line %d reaches below row 0" % beat.start_y)
                scan.base = max(0, reach) & ~1
                scan.first_line = beat.start_y
            scan.last_line = beat.start_y
            self.run(beat, scan_config)

        if beat.last:
            return self.close_scan(closed=True)
        return None

    def run(self, beat, scan_config):
        scan = self.scan
        config = self.beamlet(beat.beamlet)
        lane = self.lane_of(beat.beamlet)
        self.rule_checks(beat, config, scan_config)

        line_base = config.origin_y + beat.start_y * scan_config.line_step
        low = line_base - scan_config.bound
        high = line_base + scan_config.bound + 1
        scan.top = high if scan.top is None else max(scan.top, high)
        self.pixels_issued = (self.pixels_issued + BEAT_PIXELS) & 0xFFFFFFFF

        for index, pixel in enumerate(beat.pixels):
            u = beat.start_x + index
            if scan_config.warp_enable:
                dx, dy = self.offsets(lane, config, u, beat.start_y)
            else:
                dx, dy = 0, 0
            position_x = 256 * (config.origin_x + u) + dx
            position_y = 256 * line_base + dy
            x, fraction_x = position_x >> 8, position_x & 0xFF
            y, fraction_y = position_y >> 8, position_y & 0xFF
            ramp = self.ramp(config, scan_config, u)
            weights_x = (256 - fraction_x, fraction_x)
            weights_y = (256 - fraction_y, fraction_y)

            for k in (0, 1):
                for j in (0, 1):
                    weight = (weights_x[j] * weights_y[k] * ramp) >> 16
                    if weight == 0:
                        self.unsent += 1
                        continue
                    column, row = x + j, y + k
                    if not 0 <= column < WINDOW_COLUMNS:
                        self.drop_x = min(COUNTER_MAX, self.drop_x + 1)
                        self.dropped = True
                    elif row < low or row > high or row < 0 or row < scan.base:
                        self.drop_y = min(COUNTER_MAX, self.drop_y + 1)
                        self.dropped = True
                    else:
                        self.accumulate(row, column, pixel, weight)

    def accumulate(self, row, column, pixel, weight):
        accumulator = self.scan.accumulators.setdefault((row, column), [0, 0])
        total = accumulator[0] + pixel * weight
        weight_total = accumulator[1] + weight
        if total > SUM_MAX or weight_total > WEIGHT_MAX:
            self.saturated = True
        accumulator[0] = min(total, SUM_MAX)
        accumulator[1] = min(weight_total, WEIGHT_MAX)

    def rule_checks(self, beat, config, scan_config):
        scan = self.scan
        key = (beat.beamlet, beat.start_x, beat.start_y)
        if key in scan.runs:
            self.warn("beamlet %d sent run (%d, %d) twice" % key)
        scan.runs.add(key)
        if config.origin_y < self.origin_min:
            self.warn("beamlet %d origin_y below origin_y_min" % beat.beamlet)
        if scan_config.warp_enable and config.su < 4:
            self.warn("beamlet %d su below 4" % beat.beamlet)
        if config.origin_y not in scan.origins_y:
            scan.origins_y.add(config.origin_y)
            spread = max(scan.origins_y) - self.origin_min
            if spread + scan_config.line_step + 2 * scan_config.bound + 2 > WINDOW_ROWS:
                self.warn("reach of one line does not fit the window")

    def close_scan(self, closed):
        scan = self.scan
        scan_config = ScanConfig(self.scan_register)
        if scan.top is None:
            # every beat of the scan was dropped: its window never opens, so no row leaves
            self.scan = None
            return ScanResult(0, -1, [], scan.accumulators, closed)
        bound = self.origin_min + scan.last_line * scan_config.line_step - scan_config.bound
        if closed:
            last = max(scan.top, bound - 1) | 1
        else:
            last = (bound & ~1) - 1
        beats = []
        for row in range(scan.base, last + 1):
            for column in range(WINDOW_COLUMNS // BEAT_PIXELS):
                pixels = tuple(
                    normalize(*scan.accumulators.get((row, BEAT_PIXELS * column + index), (0, 0)))
                    for index in range(BEAT_PIXELS)
                )
                beats.append(OutputBeat(row & 0xFFFF, column, pixels))
        result = ScanResult(scan.base, last, beats, scan.accumulators, closed)
        self.scan = None
        return result

    def process(self, beats):
        results = []
        for beat in beats:
            result = self.push(beat)
            if result is not None:
                results.append(result)
        if self.scan is not None:
            results.append(self.close_scan(closed=False))
        return results

    def counters(self):
        return [(address, self.read(address)) for address in (STATUS, DROP_BEAT, DROP_X, DROP_Y, PIXELS)]


# reference workload

WORKLOAD_SCANS = (24, 20)
WORKLOAD_LINE_STEP = 8
WORKLOAD_BOUND = 4
WORKLOAD_SU = 4
WORKLOAD_SV = 3
WORKLOAD_CW = 2
WORKLOAD_SLOPE = 96
WORKLOAD_FIELD_LAST = 15

# barrel-like offsets in 1/256 pixel: outer columns and rows pulled toward the middle
WORKLOAD_DX = (150, 80, -80, -150)
WORKLOAD_DY = (192, 174, 156, 138, 120, 102, 84, 66)


def workload_point(beamlet, row, column):
    wobble_x = ((row * 3 + column * 5 + beamlet) % 5 - 2) * 6
    wobble_y = ((row * 5 + column * 3 + beamlet * 7) % 5 - 2) * 6
    dx = WORKLOAD_DX[beamlet // 8] + wobble_x
    dy = WORKLOAD_DY[beamlet % 8] + wobble_y
    return ((dy & 0xFFFF) << 16) | (dx & 0xFFFF)


def workload_writes():
    lines = max(WORKLOAD_SCANS)
    grid_rows = ((lines - 1) >> WORKLOAD_SV) + 2
    region_words = (grid_rows << WORKLOAD_CW) // 2
    region_bits = max(1, (region_words - 1).bit_length())
    writes = []
    for beamlet in range(BEAMLETS):
        origin_x = 16 * (beamlet // 8)
        origin_y = beamlet % 8 + 4
        region = beamlet >> 1
        mask = ~((1 << region_bits) - 1) & 0xFF
        value = (region << region_bits) & 0xFF
        grid = WORKLOAD_SU | (WORKLOAD_SV << 4) | (WORKLOAD_CW << 8) | (mask << 16) | (value << 24)
        ramp = WORKLOAD_SLOPE | (WORKLOAD_FIELD_LAST << 8)
        writes.append((8 * beamlet, (origin_y << 16) | (origin_x & 0xFF)))
        writes.append((8 * beamlet + 1, grid))
        writes.append((8 * beamlet + 2, ramp))
    scan = WORKLOAD_LINE_STEP | (WORKLOAD_BOUND << 8) | (1 << 16) | (1 << 17)
    writes.append((SCAN, scan))
    writes.append((ORIGIN_MIN, 4))

    for beamlet in range(BEAMLETS):
        lane = beamlet & 1
        region = beamlet >> 1
        words = {}
        for row in range(grid_rows):
            for column in range(1 << WORKLOAD_CW):
                index = (row << WORKLOAD_CW) + column
                word = (region << region_bits) | (index >> 1)
                words.setdefault(word, [0, 0])[index & 1] = workload_point(beamlet, row, column)
        for word in sorted(words):
            address = TABLE_BASE + TABLE_LANE_STRIDE * lane + 2 * word
            writes.append((address, words[word][0]))
            writes.append((address + 1, words[word][1]))
    return writes


def workload_pixel(scan, beamlet, u, v):
    return (37 * beamlet + 11 * u + 5 * v + 101 * scan + ((u * v) & 31)) & 0xFF


def workload_beats():
    beats = []
    for scan, lines in enumerate(WORKLOAD_SCANS):
        for line in range(lines):
            for beamlet in range(BEAMLETS):
                pixels = tuple(workload_pixel(scan, beamlet, u, line) for u in range(BEAT_PIXELS))
                last = line == lines - 1 and beamlet == BEAMLETS - 1
                beats.append(Beat(beamlet, 0, line, last, pixels))
    return beats


# text formats

def parse_number(text):
    return int(text, 0)


def read_configuration(path):
    writes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] != "write" or len(fields) != 3:
                raise ValueError("%s:%d: expected 'write ADDRESS DATA'" % (path, number))
            writes.append((parse_number(fields[1]), parse_number(fields[2])))
    return writes


def read_beats(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] != "beat" or len(fields) != 6:
                raise ValueError("%s:%d: expected 'beat BEAMLET START_X START_Y LAST DATA'" % (path, number))
            beamlet, start_x, start_y, last = (parse_number(field) for field in fields[1:5])
            if not (0 <= beamlet < BEAMLETS and 0 <= start_x < 256 and 0 <= start_y < 4096 and last in (0, 1)):
                raise ValueError("%s:%d: field out of range" % (path, number))
            beats.append(Beat(beamlet, start_x, start_y, bool(last), unpack_pixels(int(fields[5], 16))))
    return beats


def write_configuration(path, writes):
    with open(path, "w") as stream:
        for address, data in writes:
            stream.write("write 0x%04x 0x%08x\n" % (address, data))


def write_beats(path, beats):
    with open(path, "w") as stream:
        for beat in beats:
            stream.write(
                "beat %d %d %d %d %032x\n"
                % (beat.beamlet, beat.start_x, beat.start_y, int(beat.last), pack_pixels(beat.pixels))
            )


def write_expected(stream, results, model):
    for index, result in enumerate(results):
        state = "closed" if result.closed else "open"
        stream.write("scan %d rows %d %d %s\n" % (index, result.first_row, result.last_row, state))
        for beat in result.beats:
            stream.write("out %d %d %032x\n" % (beat.row, beat.column, pack_pixels(beat.pixels)))
    for address, value in model.counters():
        stream.write("read 0x%04x 0x%08x %s\n" % (address, value, REGISTER_NAMES[address]))


def run_files(configuration, beats, lanes):
    model = SliceModel(lanes)
    for address, data in read_configuration(configuration):
        model.write(address, data)
    results = model.process(read_beats(beats))
    return model, results


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Bit-true reference model of the bia_slice image assembler.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="expected frame-store output of a beat stream")
    run.add_argument("configuration", help="register writes, one 'write ADDRESS DATA' a line")
    run.add_argument("beats", help="beats, one 'beat BEAMLET START_X START_Y LAST DATA' a line")
    run.add_argument("--output", "-o", help="output file (standard output by default)")
    run.add_argument("--lanes", type=int, default=2, choices=(1, 2))

    workload = commands.add_parser("workload", help="write the reference workload")
    workload.add_argument("configuration")
    workload.add_argument("beats")

    options = parser.parse_args(arguments)
    if options.command == "workload":
        write_configuration(options.configuration, workload_writes())
        write_beats(options.beats, workload_beats())
        return 0

    model, results = run_files(options.configuration, options.beats, options.lanes)
    for message in model.warnings:
        print("warning: " + message, file=sys.stderr)
    if options.output:
        with open(options.output, "w") as stream:
            write_expected(stream, results, model)
    else:
        write_expected(sys.stdout, results, model)
    return 0


if __name__ == "__main__":
    sys.exit(main())
