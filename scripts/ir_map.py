#!/usr/bin/env python3
"""Summarize a static IR result of sign-off by unit and draw it as a picture.

usage: ir_map.py NET.voltage.csv SUPPLY_V [PICTURE.png]

Prints, for each unit (the first level of the instance name, macros apart), the worst and mean drop at
its cells' supply terminals and where the worst lies. The picture is the worst drop in each 2 um tile,
from no drop (dark blue) to the worst of the file (red).
"""
import csv
import re
import struct
import sys
import zlib

TILE = 2.0


def unit_of(instance):
    if instance.endswith("u_macro"):
        return "macro " + instance.split(".")[0]
    top = instance.split(".")[0]
    if "." not in instance:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", top)


def colour(fraction):
    stops = [(0.0, (20, 20, 120)), (0.33, (0, 160, 200)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main(path, supply, picture=None):
    supply = float(supply)
    units = {}
    tiles = {}
    worst = (0.0, None)
    count = 0
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(supply - voltage) if voltage > supply / 2 else voltage
            count += 1
            unit = unit_of(row["Instance"])
            entry = units.setdefault(unit, [0.0, 0.0, 0, None])
            entry[1] += drop
            entry[2] += 1
            if drop > entry[0]:
                entry[0] = drop
                entry[3] = (x, y)
            key = (int(x // TILE), int(y // TILE))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, row["Instance"])
    if count == 0:
        sys.exit(f"{path}: no terminal")
    print(f"{'unit':28s} {'worst mV':>9s} {'mean mV':>8s} {'at x, y um':>16s}")
    for unit, (peak, total, number, place) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:28s} {peak * 1e3:9.2f} {total / number * 1e3:8.2f} {place[0]:8.1f},{place[1]:6.1f}")
    print(f"worst {worst[0] * 1e3:.2f} mV ({100 * worst[0] / supply:.2f}%) at {worst[1]}")
    if picture:
        columns = max(key[0] for key in tiles) + 1
        rows = max(key[1] for key in tiles) + 1
        image = []
        for row in range(rows - 1, -1, -1):
            image.append([colour(tiles[(column, row)] / worst[0]) if (column, row) in tiles else (0, 0, 0)
                          for column in range(columns)])
        scale = 4
        image = [[pixel for pixel in row for _ in range(scale)] for row in image for _ in range(scale)]
        write_png(picture, columns * scale, rows * scale, image)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
