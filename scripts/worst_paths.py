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
        bound = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+max_delay$", required_part, re.M)
        paths.append({
            "start": start, "end": end, "group": group, "slack": float(slack.group(1)),
            "launch_stages": len([step for step in launch if not step[1] == "in"]),
            "launch_arrival": launch_arrival, "capture_stages": len([step for step in capture if step[1] != "in"]),
            "capture_arrival": capture_arrival, "data_cells": max(0, len(data) - 1),
            "arrival": float(arrival.group(1)) if arrival else None,
            "bound": float(bound.group(1)) if bound else None,
            "first": data[0] if data else None,
            "end_pin": data[-1][0] if data else end,
        })
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths, key=lambda item: item["slack"])


def ps(value):
    return "-" if value is None else f"{value * 1000.0:.1f}"


def stages(item):
    first = item["first"]
    data = (f"{item['data_cells']} cells on the data path, first step {ps(first[2]) if first else '-'} ps; "
            f"data arrival {ps(item['arrival'])} ps")
    if item["bound"] is not None:
        return f"bound {ps(item['bound'])} ps, clock latency ignored; {data}"
    launch = (f"{item['launch_stages']} clock stages, {ps(item['launch_arrival'])} ps"
              if item["launch_arrival"] is not None else "-")
    return f"launch clock {launch}; capture clock {item['capture_stages']} stages, {ps(item['capture_arrival'])} ps; {data}"


def excerpt(rank, item, title=""):
    print(f"  {rank}. slack {ps(item['slack'])} ps, {title or 'group ' + item['group']}")
    print(f"     from {item['start']}")
    print(f"     to   {item['end_pin']}")
    print(f"     {stages(item)}")


# reports of make crossing-paths, named MODE_LAUNCH_to_CAPTURE, MODE_PORT or MODE_scan_out
def crossing_reports(folder):
    names = sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".rpt")) if os.path.isdir(folder) else []
    if not names:
        fail(f"no crossing reports in {folder}")

    def order(name):
        mode, entry = name.split("_", 1)
        kind = 0 if "_to_" in entry else 1 if entry.startswith("rst_") else 2
        return (mode != "func", kind, entry)

    reports = []
    for name in sorted(names, key=order):
        mode, entry = name.split("_", 1)
        if "_to_" in entry:
            title = entry.replace("_to_", " to ")
        elif entry.startswith("rst_"):
            title = f"from {entry}"
        else:
            title = f"to {entry}"
        reports.append((mode, title, parse(os.path.join(folder, name + ".rpt"))))
    return reports


# slack in ns of every setup, recovery and output check in a sign-off timing table, by endpoint and start pin
def signoff_table(run, mode):
    path = os.path.join(run, "timing", mode, "SS", "sta.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or len(fields) < 7:
            continue
        key = (fields[5], fields[6])
        slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    if not slacks:
        fail(f"{path} holds no setup slack")
    return slacks


def difference(ours, theirs):
    return f"{round((ours - theirs) * 1000.0, 1) + 0.0:+.1f}"


def crossings(run, reports, label):
    tables = {mode: signoff_table(run, mode) for mode in dict.fromkeys(mode for mode, _, _ in reports)}
    print(f"{label} crossings at SS in the open timer: the worst path of each bound")
    for rank, (mode, title, paths) in enumerate(reports, 1):
        item = paths[0]
        excerpt(rank, item, f"mode {mode}, {title}, worst of {len(paths)} paths in the report")
        theirs = tables[mode].get((item["end_pin"], item["first"][0])) if item["first"] else None
        print(f"     sign-off's table {ps(theirs)} ps" + (f", difference {difference(item['slack'], theirs)} ps" if theirs is not None else ""))
    print()

    # sign-off keeps five paths of its group "path delay"; the same paths in the open timer, by start and end
    for mode in dict.fromkeys(mode for mode, _, _ in reports):
        timed = {(item["start"], item["end_pin"]): item for m, _, paths in reports if m == mode for item in paths}
        signoff = [item for item in parse(os.path.join(run, "timing", mode, "SS", "setup.rpt")) if item["group"] == "path delay"]
        if not signoff:
            fail(f"no path of the group path delay in mode {mode} at SS in {run}")
        print(f"{label} group path delay, mode {mode} at SS: sign-off against the open timer, slack in ps")
        for item in signoff:
            other = timed.get((item["start"], item["end_pin"]))
            figures = (f"open timer {ps(other['slack'])}, difference {difference(other['slack'], item['slack'])}"
                       if other else "not among the open timer's reported paths")
            print(f"  sign-off {ps(item['slack'])}, {figures}")
            print(f"     from {item['start']}")
            print(f"     to   {item['end_pin']}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--label", default="")
    parser.add_argument("--crossings", help="the reports of make crossing-paths, compared with the run's group path delay")
    args = parser.parse_args()
    reports = crossing_reports(args.crossings) if args.crossings else None
    views = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"), ("shift", "SS", "setup")]
    for mode, corner, check in views:
        paths = parse(os.path.join(args.run, "timing", mode, corner, f"{check}.rpt"))
        print(f"{args.label} {check}, mode {mode} at {corner}: the {args.count} worst of {len(paths)} paths in the report")
        for rank, item in enumerate(paths[:args.count], 1):
            excerpt(rank, item)
        print()
    if reports:
        crossings(args.run, reports, args.label)


if __name__ == "__main__":
    main()
