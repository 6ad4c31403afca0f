#!/usr/bin/env python3
"""Share of the routing tracks that the supply straps take on M5, M6 and M7, over the banks, over the tables
and elsewhere.

usage: ir_tracks.py DEF [DEF ...]
       ir_tracks.py --bins DEF
       ir_tracks.py --clock DEF [DEF ...]

A track is taken along the length where a strap of either supply net, widened by the wide-metal spacing
and half a minimum wire, covers its centre line. The banks and tables are the footprints of their macros,
and elsewhere is the rest of the die. Each DEF gives one row, with the length of the DEF's signal wires
that lie on taken tracks (hit), which a routing under that grid would have to move.

With --bins the DEF's M7 signal wire length in each 10 um by 10 um bin is divided by the length of M7
track that the straps leave free in that bin, and the map is printed north row first.

With --clock each DEF gives the length of its M7 wire on nets marked USE CLOCK, and the part of it that lies
on tracks that its own straps take.
"""
import bisect
import os
import re
import sys

# preferred direction, minimum wire width and the spacing to a wire wider than 0.033 um, in um
LAYERS = {"M5": ("X", 0.024, 0.072), "M6": ("Y", 0.032, 0.072), "M7": ("X", 0.032, 0.072)}
MACROS = {"banks": ("fakeregfile_128x64", (8.360, 33.600)), "tables": ("fakeram_256x64", (16.720, 42.000))}
BIN = 10.0
STRIPE = re.compile(r"(?:ROUTED|NEW) (M[567]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def overlap(intervals, low, high):
    return sum(max(0.0, min(b, high) - max(a, low)) for a, b in intervals)


def read(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (M[567]) ;", text, re.M):
        if LAYERS[layer][0] == axis:
            tracks[layer] = [(int(start) + k * int(step)) / dbu for k in range(int(count))]
    macros = {}
    for region, (master, size) in MACROS.items():
        macros[region] = [(int(x) / dbu, int(y) / dbu, int(x) / dbu + size[0], int(y) / dbu + size[1]) for x, y in
                          re.findall(r"^\s*- \S+ " + master + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)]
    if "\nSPECIALNETS" not in text or "\nEND NETS" not in text:
        sys.exit(f"{path}: no supply or signal nets")
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {layer: [] for layer in LAYERS}
    for layer, width, x1, y1, x2, y2 in STRIPE.findall(section):
        width = int(width) / dbu
        x1, y1, x2, y2 = (int(value) / dbu for value in (x1, y1, x2, y2))
        if width == 0:
            continue
        if x1 == x2:
            straps[layer].append(("X", x1, width, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            straps[layer].append(("Y", y1, width, min(x1, x2), max(x1, x2)))
    if len(tracks) != len(LAYERS) or not all(macros.values()):
        sys.exit(f"{path}: tracks of {sorted(tracks)}, {len(macros['banks'])} banks and {len(macros['tables'])} tables")
    return die, tracks, macros, straps, signal_wires(text, dbu)


def signal_wires(text, dbu):
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    wires = {layer: [] for layer in LAYERS}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M[567]) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", section):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                wires[layer].append((previous[0] / dbu, previous[1] / dbu, point[0] / dbu, point[1] / dbu))
            previous = point
    return wires


def shares(die, tracks, macros, straps, layer):
    axis, min_width, spacing = LAYERS[layer]
    along = (die[1], die[3]) if axis == "X" else (die[0], die[2])
    lines = sorted((centre, width, low, high) for direction, centre, width, low, high in straps[layer] if direction == axis)
    coverage = {}
    taken = {region: 0.0 for region in ("banks", "tables", "elsewhere")}
    total = dict(taken)
    centres = [line[0] for line in lines]
    reach = max((line[1] for line in lines), default=0.0) / 2 + spacing + min_width / 2
    for position in tracks[layer]:
        covered = []
        for index in range(bisect.bisect_left(centres, position - reach), bisect.bisect_right(centres, position + reach)):
            centre, width, low, high = lines[index]
            if abs(position - centre) < width / 2 + spacing + min_width / 2:
                covered.append((low, high))
        covered = merge(covered)
        coverage[round(position, 3)] = covered
        blocked = overlap(covered, *along)
        outside = along[1] - along[0]
        for region, boxes in macros.items():
            if axis == "X":
                over = merge([(y1, y2) for x1, y1, x2, y2 in boxes if x1 <= position <= x2])
            else:
                over = merge([(x1, x2) for x1, y1, x2, y2 in boxes if y1 <= position <= y2])
            length = overlap(over, *along)
            blocked_over = sum(overlap(covered, low, high) for low, high in over)
            total[region] += length
            taken[region] += blocked_over
            outside -= length
            blocked -= blocked_over
        total["elsewhere"] += outside
        taken["elsewhere"] += blocked
    percent = {region: 100 * taken[region] / total[region] for region in taken}
    return percent, coverage


def clip(x1, y1, x2, y2, box):
    low_x, low_y, high_x, high_y = box
    if x1 == x2:
        if not low_x <= x1 < high_x:
            return 0.0
        return max(0.0, min(max(y1, y2), high_y) - max(min(y1, y2), low_y))
    if not low_y <= y1 < high_y:
        return 0.0
    return max(0.0, min(max(x1, x2), high_x) - max(min(x1, x2), low_x))


def bins(path, layer="M7"):
    die, tracks, macros, straps, wires = read(path)
    axis = LAYERS[layer][0]
    if axis != "X":
        sys.exit(f"{layer}: only a vertical layer is binned")
    coverage = shares(die, tracks, macros, straps, layer)[1]
    columns = int(-(-die[2] // BIN))
    rows = int(-(-die[3] // BIN))
    print(f"{layer} signal wire over free track per {BIN:g} um bin, {os.path.abspath(path)}")
    print("y \\ x  " + "".join(f"{column * BIN:>6.0f}" for column in range(columns)))
    worst = []
    for row in reversed(range(rows)):
        line = f"{row * BIN:>6.0f}  "
        for column in range(columns):
            box = (column * BIN, row * BIN, min((column + 1) * BIN, die[2]), min((row + 1) * BIN, die[3]))
            free = 0.0
            for position in tracks[layer]:
                if box[0] <= position < box[2]:
                    free += box[3] - box[1] - overlap(coverage[round(position, 3)], box[1], box[3])
            demand = sum(clip(*wire, box) for wire in wires[layer])
            ratio = 100 * demand / free if free else float("inf")
            worst.append((ratio, box, demand, free))
            line += f"{ratio:>5.0f}%"
        print(line)
    for ratio, box, demand, free in sorted(worst, reverse=True)[:5]:
        print(f"bin x {box[0]:g}-{box[2]:g} y {box[1]:g}-{box[3]:g}: {demand:.0f} um of wire on {free:.0f} um of free track, {ratio:.0f}%")


def displaced(wires, tracks, coverage, layer):
    axis = LAYERS[layer][0]
    positions = tracks[layer]
    step = positions[1] - positions[0]
    length = 0.0
    for x1, y1, x2, y2 in wires[layer]:
        if axis == "X" and x1 == x2 and y1 != y2:
            position, low, high = x1, min(y1, y2), max(y1, y2)
        elif axis == "Y" and y1 == y2 and x1 != x2:
            position, low, high = y1, min(x1, x2), max(x1, x2)
        else:
            continue
        track = positions[0] + round((position - positions[0]) / step) * step
        length += overlap(coverage.get(round(track, 3), []), low, high)
    return length


def clock(path, layer="M7"):
    die, tracks, macros, straps, wires = read(path)
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = [net for net in re.split(r"\n\s*- ", section) if re.search(r"\+ USE CLOCK\b", net)]
    if not nets:
        sys.exit(f"{path}: no net marked USE CLOCK")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    clock_wires = signal_wires("\nNETS\n" + "\n".join(nets) + "\nEND NETS\n", dbu)
    total = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in clock_wires[layer])
    coverage = shares(die, tracks, macros, straps, layer)[1]
    print(f"{os.path.abspath(path)}: {len(nets)} clock nets, {total:.0f} um on {layer}, "
          f"{displaced(clock_wires, tracks, coverage, layer):.0f} um of it on taken tracks")


def main(arguments):
    if arguments[:1] == ["--bins"] and len(arguments) == 2:
        bins(arguments[1])
        return
    if arguments[:1] == ["--clock"] and len(arguments) >= 2:
        for path in arguments[1:]:
            clock(path)
        return
    if not arguments or arguments[0].startswith("-"):
        sys.exit(__doc__)
    regions = ("banks", "tables", "else")
    header = "".join(f" {layer + ' ' + region:>10s}" for layer in LAYERS for region in regions)
    print(f"{'grid':24s}{header}" + "".join(f" {layer + ' hit um':>9s}" for layer in LAYERS))
    for path in arguments:
        die, tracks, macros, straps, wires = read(path)
        row = ""
        hits = ""
        for layer in LAYERS:
            percent, coverage = shares(die, tracks, macros, straps, layer)
            row += "".join(f" {percent[region]:9.1f}%" for region in ("banks", "tables", "elsewhere"))
            hits += f" {displaced(wires, tracks, coverage, layer):9.0f}"
        name = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
        print(f"{name:24s}{row}{hits}")


if __name__ == "__main__":
    main(sys.argv[1:])
