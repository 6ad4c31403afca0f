#!/usr/bin/env python3
"""Short excerpts of the worst paths of a sign-off run, from its timing reports.

For each view (mode, corner, check) the paths of OUT/timing/MODE/CORNER/setup.rpt or hold.rpt are sorted by
slack and the worst N are printed, one block each: slack, startpoint, endpoint, path group, cells on the data
path, stages and arrival of the launching and the capturing clock, and the data arrival. A report that is
missing or holds no path ends the script with an error.
"""
import argparse
import os
import re
import sys

STEP = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
INPUT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def parse(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    text = open(path).read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            fail(f"a path to {end} in {path} has no slack")
        arrival_part, required_part = block.split("data arrival time", 1)
        launch, data = [], []
        launch_arrival = None
        seen_register_clock = False
        for line in arrival_part.splitlines():
            match = STEP.match(line) or INPUT.match(line)
            if not match:
                continue
            delay, time, _, pin, cell = match.groups()
            if not seen_register_clock:
                if pin.endswith("/CLK") or pin.endswith("clk") or cell in ("in",) and not data and not launch and "clk" not in pin:
                    seen_register_clock = True
                    launch_arrival = float(time)
                    if cell == "in":
                        data.append((pin, cell, float(delay)))
                    continue
                launch.append((pin, cell))
            else:
                data.append((pin, cell, float(delay)))
        capture = []
        capture_arrival = None
        for line in required_part.splitlines():
            match = STEP.match(line)
            if not match:
                continue
            delay, time, _, pin, cell = match.groups()
            if pin.endswith("/CLK") or "u_macro/" in pin or pin == end:
                capture_arrival = float(time)
                break
            capture.append((pin, cell))
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
        paths.append({
            "start": start, "end": end, "group": group, "slack": float(slack.group(1)),
            "launch_stages": len([step for step in launch if not step[1] == "in"]),
            "launch_arrival": launch_arrival, "capture_stages": len([step for step in capture if step[1] != "in"]),
            "capture_arrival": capture_arrival, "data_cells": max(0, len(data) - 1),
            "arrival": float(arrival.group(1)) if arrival else None,
            "first": data[0] if data else None,
            "end_pin": data[-1][0] if data else end,
        })
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths, key=lambda item: item["slack"])


def ps(value):
    return "-" if value is None else f"{value * 1000.0:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    views = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")]
    for mode, corner, check in views:
        paths = parse(os.path.join(args.run, "timing", mode, corner, f"{check}.rpt"))
        print(f"{args.label} {check}, mode {mode} at {corner}: the {args.count} worst of {len(paths)} paths in the report")
        for rank, item in enumerate(paths[:args.count], 1):
            first = item["first"]
            launch = (f"{item['launch_stages']} clock stages, {ps(item['launch_arrival'])} ps"
                      if item["launch_arrival"] is not None else "-")
            print(f"  {rank}. slack {ps(item['slack'])} ps, group {item['group']}")
            print(f"     from {item['start']}")
            print(f"     to   {item['end_pin']}")
            print(f"     launch clock {launch}; capture clock {item['capture_stages']} stages, "
                  f"{ps(item['capture_arrival'])} ps; {item['data_cells']} cells on the data path, "
                  f"first step {ps(first[2]) if first else '-'} ps; data arrival {ps(item['arrival'])} ps")
        print()


if __name__ == "__main__":
    main()
