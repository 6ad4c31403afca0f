#!/usr/bin/env python3
"""Hold of the tile banks' write ports if wclk came later, and the hold cells it would take.

Usage: write_hold.py --csv TRIAL_WRITE_HOLD.csv --lib-dir DIR [--offsets 0 20 40 60] [--cell HB1xp67_ASAP7_75t_L]

A late wclk moves each write-port pin's hold slack down by the offset. For each scene and offset the table
gives the pins below 0 ps, their total shortfall, the nets that drive them, and the hold cells that would
close them: one cell of --cell's fast-corner delay per step of shortfall, rounded up for each pin, and for
each net, as if one chain at the net's driver served all of its pins, which bounds the count from below. The
cell's delay is read from the kit's Liberty at 20 ps input slew and 1.44 fF load, the mean of rise and fall.
A missing file, cell or table, or a CSV without rows, ends the script with an error.
"""
import argparse
import csv
import glob
import gzip
import math
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"write_hold: {message}")


def cell_delay(lib_dir, cell, corner):
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell.rsplit("_", 1)[-1])
    if not flavour:
        fail(f"no threshold flavour in {cell}")
    files = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_*.lib*"))
    if not files:
        fail(f"no INVBUF {flavour} {corner} Liberty in {lib_dir}")
    opener = gzip.open if files[0].endswith(".gz") else open
    with opener(files[0], "rt") as handle:
        text = handle.read()
    match = re.search(r"cell \(" + re.escape(cell) + r"\) \{(.*?)\n  \}", text, re.S)
    if not match:
        fail(f"no cell {cell} in {files[0]}")
    area = float(re.search(r"area : ([\d.]+)", match.group(1)).group(1))
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                          match.group(1), re.S)
        if not table:
            fail(f"no {kind} table of {cell} in {files[0]}")
        slews = [float(value) for value in table.group(1).split(",")]
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
        if 20.0 not in slews or 1.44 not in loads:
            fail(f"{cell} in {files[0]} has no point at 20 ps and 1.44 fF")
        delays.append(rows[slews.index(20.0)][loads.index(1.44)])
    return sum(delays) / 2, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--offsets", type=float, nargs="+", default=[0, 20, 40, 60])
    parser.add_argument("--cell", default="HB1xp67_ASAP7_75t_L")
    args = parser.parse_args()

    pins = defaultdict(list)
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            pins[row["scene"]].append((row["pin"], row["net"], float(row["slack_ps"])))
    if not pins:
        fail(f"no row in {args.csv}")

    print("hold cells, delay at 20 ps slew and 1.44 fF, mean of rise and fall")
    for cell in [f"HB{size}xp67_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL") for size in (1, 2, 3, 4)]:
        fast, area = cell_delay(args.lib_dir, cell, "FF")
        slow, _ = cell_delay(args.lib_dir, cell, "SS")
        print(f"  {cell}: {fast:.1f} ps at FF, {slow:.1f} ps at SS, {area:.4f} um2")
    step, area = cell_delay(args.lib_dir, args.cell, "FF")
    print(f"estimates with {args.cell}, {step:.1f} ps at FF")

    print("scene offset pins_below_0 shortfall_ps nets cells_by_pin cells_by_net area_by_pin_um2 worst_slack_ps")
    for scene in sorted(pins):
        for offset in args.offsets:
            short = [(pin, net, offset - slack) for pin, net, slack in pins[scene] if slack - offset < 0]
            by_net = defaultdict(float)
            for _, net, gap in short:
                by_net[net] = max(by_net[net], gap)
            by_pin = sum(math.ceil(gap / step) for _, _, gap in short)
            by_net_cells = sum(math.ceil(gap / step) for gap in by_net.values())
            worst = min(slack for _, _, slack in pins[scene]) - offset
            print(f"{scene} {offset:g} {len(short)} {sum(gap for _, _, gap in short):.1f} {len(by_net)} {by_pin} {by_net_cells} "
                  f"{by_pin * area:.1f} {worst:.1f}")


if __name__ == "__main__":
    main()
