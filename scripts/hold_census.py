#!/usr/bin/env python3
"""Hold-buffer census and flow-to-sign-off slack correlation of a routed layout.

Reads what scripts/hold_census.tcl wrote (CENSUS_DIR) and, for the correlation, the timing tables of a
sign-off run (OUT/timing/MODE/CORNER/sta.tsv), and prints reStructuredText tables:

- hold buffers by the path that each repairs, with the scene that needed it and the slack that its end had
  with every hold buffer taken out (placement wires);
- for every endpoint that both timers report, sign-off's slack minus the flow's (and the open timer's, from
  scripts/flat_timing.tcl, if given), by kind of path, and the hold and setup margins that the difference calls
  for.

A missing or unreadable input, or an empty class of the correlation, ends the script with an error.
"""
import argparse
import math
import os
import re
import statistics
import sys

SCENES = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def fail(message):
    sys.exit(f"hold_census: {message}")


def read_end_report(path):
    """Endpoint slack in ps from a report_checks -format end file; the first line of an endpoint is its worst."""
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    groups = 0
    for line in open(path):
        if line.startswith(("min_delay/", "max_delay/")):
            groups += 1
            continue
        match = END_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
    if groups == 0 or not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_signoff(path, kind):
    """Worst slack in ps of each endpoint in a sign-off timing table, and its startpoint."""
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) < 7:
            fail(f"unparsed line in {path}: {line.strip()}")
        value = float(fields[4]) * 1000.0
        if fields[5] not in slacks or value < slacks[fields[5]][0]:
            slacks[fields[5]] = (value, fields[6], fields[2])
    if not slacks:
        fail(f"{path} holds no {kind} slack")
    return slacks


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("g_lane["):
        return "lanes (tables)" if ".u_table." in name else "lanes"
    if first.startswith("g_bank["):
        return "banks"
    if first.startswith("u_rst_"):
        return "reset synchronizers"
    return {"u_xbar": "crossbar", "u_drain": "drain", "u_cfg": "configuration", "u_fifo": "detector FIFO",
            "u_unpacker": "unpacker", "u_ring": "ring node"}.get(first, first)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Clocks:
    def __init__(self, rows):
        self.path = {}
        for row in rows:
            self.path[row["register"]] = row["clock_path"].split("/")

    def branch(self, register):
        """The nearest clock gate above the register, else the clock multiplexer or port of its domain."""
        path = self.path.get(register)
        if path is None:
            return None
        for node in path:
            if node.endswith(".u_icg") or node.startswith("u_clkmux_") or node.startswith("port:"):
                return node
        return path[-1]

    def leaf(self, register):
        path = self.path.get(register)
        return path[0] if path else None

    def domain(self, register):
        path = self.path.get(register)
        if not path:
            return None
        for node in path:
            match = re.match(r"u_clkmux_(\w+)\.", node)
            if match:
                return match.group(1)
        return path[-1]


def classify(start, end, clocks):
    """Class of a hold path from its startpoint and endpoint."""
    if "/" not in end:
        return "output ports"
    end_instance, end_pin = end.rsplit("/", 1)
    if "/" not in start:
        return "shift, from scan_in" if end_pin == "SI" and start.startswith("scan_in") else "input ports"
    start_instance = instance_of(start)
    if end_pin == "SI":
        if clocks.leaf(start_instance) == clocks.leaf(end_instance):
            return "shift Q-to-SI, one leaf buffer"
        if clocks.branch(start_instance) == clocks.branch(end_instance):
            return "shift Q-to-SI, one gate branch"
        if unit_of(start_instance) == unit_of(end_instance):
            return "shift Q-to-SI, across branches"
        return "shift Q-to-SI, across units"
    start_domain = clocks.domain(start_instance)
    end_domain = clocks.domain(end_instance)
    if end_instance.endswith("u_macro"):
        if start_domain and end_domain and start_domain != end_domain:
            return "crossings"
        return f"functional, macro inputs in {unit_of(end_instance)}"
    if start_domain and end_domain and start_domain != end_domain:
        return "crossings"
    return f"functional, {unit_of(end_instance)}"


def census(args):
    clocks = Clocks(read_tsv(os.path.join(args.census, "flops.tsv")))
    buffers = read_tsv(os.path.join(args.census, "hold_buffers.tsv"))
    if not buffers:
        fail("no hold buffer listed")
    worst_path = {}
    for row in read_tsv(os.path.join(args.census, "hold_paths.tsv")):
        slack = float(row["slack_ps"])
        if row["buffer"] not in worst_path or slack < worst_path[row["buffer"]][2]:
            worst_path[row["buffer"]] = (row["startpoint"], row["endpoint"], slack)
    before = {scene: read_end_report(os.path.join(args.census, f"before_{scene}_min.txt")) for scene in SCENES}

    classes = {}
    for row in buffers:
        top = row["top"]
        if top not in worst_path:
            fail(f"no hold path through {top}")
        start, end, _ = worst_path[top]
        name = classify(start, end, clocks)
        entry = classes.setdefault(name, {"buffers": 0, "cts": 0, "ends": {}, "shared": 0})
        entry["buffers"] += 1
        entry["cts"] += row["stage"] == "cts"
        ends = row["ends"].split()
        # a chain that repairs a scan path but also drives a functional pin puts the functional path through it;
        # a scan input's own port buffer is no functional pin
        if name.startswith("shift") and any(not pin.endswith("/SI") and not pin.startswith("port_buffer_") for pin in ends):
            entry["shared"] += 1
        if end not in entry["ends"]:
            scene_slacks = {scene: before[scene][end] for scene in SCENES if end in before[scene]}
            entry["ends"][end] = scene_slacks

    lines = []
    total = sum(entry["buffers"] for entry in classes.values())
    lines.append(f"Hold buffers of {args.label}: {total} in all. Ends: the endpoints that the buffers repair; before: "
                 "the ends' hold slack in ps with every hold buffer taken out (placement wires), in the scene that "
                 "reads least.")
    lines.append("")
    header = ("Class", "Buffers", "Not in tree list", "Ends", "Scenes needing most", "Worst before", "Median before",
              "Ends >= 0 before")
    rows = []
    for name, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        worst_scene = {}
        worst = []
        for end, scene_slacks in entry["ends"].items():
            if not scene_slacks:
                continue
            scene = min(scene_slacks, key=scene_slacks.get)
            worst_scene[scene] = worst_scene.get(scene, 0) + 1
            worst.append(scene_slacks[scene])
        scenes = ", ".join(f"{scene} {count}" for scene, count in sorted(worst_scene.items(), key=lambda item: -item[1])[:2])
        rows.append((name, str(entry["buffers"]), str(entry["buffers"] - entry["cts"]), str(len(entry["ends"])), scenes,
                     f"{min(worst):.1f}" if worst else "-", f"{statistics.median(worst):.1f}" if worst else "-",
                     f"{sum(1 for value in worst if value >= 0)}"))
    lines.extend(rst_table(header, rows))
    shared = sum(entry["shared"] for entry in classes.values())
    lines.append("")
    lines.append(f"Hold buffers of a scan path whose chain also drives a functional pin: {shared}.")
    return lines


def correlation(args):
    """Sign-off's slack, and the open timer's if its flat tables are given, minus the flow's, by kind of path."""
    pairs = [("func_ss", "func", "SS"), ("func_ff", "func", "FF"), ("shift_ss", "shift", "SS"), ("shift_ff", "shift", "FF")]
    rows = []
    margins = {}
    for scene, mode, corner in pairs:
        table = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        for delay, check in (("min", "hold"), ("max", "setup")):
            flow = read_end_report(os.path.join(args.census, f"routed_{scene}_{delay}.txt"))
            signoff = read_signoff(table, delay)
            references = [("sign-off", {name: value[0] for name, value in signoff.items()})]
            if args.flat:
                references.append(("open timer", read_end_report(os.path.join(args.flat, f"flat_{scene}_{delay}.txt"))))

            def from_port(name):
                return name in signoff and "/" not in signoff[name][1]
            kinds = [("from input ports", from_port),
                     ("scan inputs (SI)", lambda name: name.endswith("/SI") and not from_port(name)),
                     ("register data (D)", lambda name: name.endswith("/D") and not from_port(name)),
                     ("macro inputs", lambda name: "u_macro/" in name and not from_port(name)),
                     ("output ports", lambda name: "/" not in name)]
            near = args.near_hold if delay == "min" else args.near_setup
            for reference, slacks in references:
                for kind, test in kinds:
                    diffs = sorted(slacks[name] - flow[name] for name in flow
                                   if name in slacks and test(name) and flow[name] < near)
                    if not diffs:
                        continue
                    rows.append((reference, check, scene, kind, str(len(diffs)), f"{statistics.mean(diffs):+.1f}",
                                 f"{diffs[0]:+.1f}", f"{diffs[len(diffs) // 100]:+.1f}", f"{diffs[-1]:+.1f}"))
                    key = (reference, check, kind)
                    margins[key] = max(margins.get(key, 0.0), -diffs[0])
    lines = [f"Slack minus the flow's on {args.label}, endpoints within {args.near_hold:.0f} ps of hold "
             f"and {args.near_setup:.0f} ps of setup in the flow, in ps; kinds with no such endpoint are left out:", ""]
    lines.extend(rst_table(("Timer", "Check", "Scene", "Endpoints", "Count", "Mean", "Least", "1st percentile", "Most"), rows))
    lines.append("")
    lines.append("Margin that the correlation calls for (the most by which the timer reads less slack than the flow, "
                 "rounded up to 1 ps):")
    lines.append("")
    rows = [(reference, check, kind, f"{math.ceil(max(0.0, value)):.0f}")
            for (reference, check, kind), value in sorted(margins.items())]
    lines.extend(rst_table(("Timer", "Check", "Endpoints", "Margin, ps"), rows))
    return lines


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--census", required=True, help="folder that scripts/hold_census.tcl wrote")
    parser.add_argument("--signoff", help="a sign-off run's folder, for the correlation")
    parser.add_argument("--flat", help="folder of the open timer's flat tables (scripts/flat_timing.tcl)")
    parser.add_argument("--label", default="the layout")
    parser.add_argument("--near-hold", type=float, default=40.0, help="endpoints under this flow hold slack, ps")
    parser.add_argument("--near-setup", type=float, default=100.0, help="endpoints under this flow setup slack, ps")
    args = parser.parse_args()
    lines = census(args)
    if args.signoff:
        lines.append("")
        lines.extend(correlation(args))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
