#!/usr/bin/env python3
"""Share of the routing tracks that the supply straps take on M5, M6 and M7, over the banks and elsewhere.

usage: ir_tracks.py DEF [DEF ...]

A track is taken along the length where a strap of either supply net, widened by the wide-metal spacing
and half a minimum wire, covers its centre line. The banks are the footprints of the tile bank macros;
elsewhere is the rest of the die, the tables included. Each DEF gives one row, with the length of the
DEF's signal wires that lie on taken tracks (hit), which a routing under that grid would have to move.
"""
import bisect
import os
import re
import sys

# preferred direction, minimum wire width and the spacing to a wire wider than 0.033 um, in um
LAYERS = {"M5": ("X", 0.024, 0.072), "M6": ("Y", 0.032, 0.072), "M7": ("X", 0.032, 0.072)}
BANK_MASTER = "fakeregfile_128x64"
BANK_SIZE = (8.360, 33.600)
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
    banks = [(int(x) / dbu, int(y) / dbu) for x, y in
             re.findall(r"^\s*- \S+ " + BANK_MASTER + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)]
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
    if len(tracks) != len(LAYERS) or not banks:
        sys.exit(f"{path}: tracks of {sorted(tracks)} and {len(banks)} banks")
    return die, tracks, banks, straps, signal_wires(text, dbu)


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


def shares(die, tracks, banks, straps, layer):
    axis, min_width, spacing = LAYERS[layer]
    along = (die[1], die[3]) if axis == "X" else (die[0], die[2])
    lines = sorted((centre, width, low, high) for direction, centre, width, low, high in straps[layer] if direction == axis)
    if not lines:
        return 0.0, 0.0, {}
    centres = [line[0] for line in lines]
    reach = max(line[1] for line in lines) / 2 + spacing + min_width / 2
    coverage = {}
    taken = {"banks": 0.0, "elsewhere": 0.0}
    total = {"banks": 0.0, "elsewhere": 0.0}
    for position in tracks[layer]:
        covered = []
        for index in range(bisect.bisect_left(centres, position - reach), bisect.bisect_right(centres, position + reach)):
            centre, width, low, high = lines[index]
            if abs(position - centre) < width / 2 + spacing + min_width / 2:
                covered.append((low, high))
        covered = merge(covered)
        coverage[round(position, 3)] = covered
        if axis == "X":
            over = merge([(y, y + BANK_SIZE[1]) for x, y in banks if x <= position <= x + BANK_SIZE[0]])
        else:
            over = merge([(x, x + BANK_SIZE[0]) for x, y in banks if y <= position <= y + BANK_SIZE[1]])
        bank_length = overlap(over, *along)
        blocked = overlap(covered, *along)
        blocked_banks = sum(overlap(covered, low, high) for low, high in over)
        total["banks"] += bank_length
        total["elsewhere"] += along[1] - along[0] - bank_length
        taken["banks"] += blocked_banks
        taken["elsewhere"] += blocked - blocked_banks
    return (100 * taken["banks"] / total["banks"] if total["banks"] else 0.0,
            100 * taken["elsewhere"] / total["elsewhere"], coverage)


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


def main(paths):
    if not paths:
        sys.exit(__doc__)
    header = "".join(f" {layer + ' banks':>9s} {layer + ' else':>8s} {layer + ' hit um':>9s}" for layer in LAYERS)
    print(f"{'grid':24s}{header}")
    for path in paths:
        die, tracks, banks, straps, wires = read(path)
        row = ""
        for layer in LAYERS:
            banks_pct, else_pct, coverage = shares(die, tracks, banks, straps, layer)
            row += f" {banks_pct:8.1f}% {else_pct:7.1f}% {displaced(wires, tracks, coverage, layer):9.0f}"
        name = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
        print(f"{name:24s}{row}")


if __name__ == "__main__":
    main(sys.argv[1:])
