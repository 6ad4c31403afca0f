#!/usr/bin/env python3
"""Where a sign-off run's power goes: parts, macro ports, forwarding and the planned measures, as RST tables."""
import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import tomllib

SLICE = r"(?:u_slice\.)?"
UNITS = [
    ("lane", SLICE + r"g_lane\[\d+\]\.u_lane\."),
    ("banks", SLICE + r"g_bank\[\d+\]\."),
    ("crossbar", SLICE + r"u_xbar\."),
    ("drain", SLICE + r"u_drain\."),
    ("unpacker", SLICE + r"u_unpacker\."),
    ("configuration", SLICE + r"u_cfg\."),
    ("FIFO", SLICE + r"u_fifo\."),
    ("ring", SLICE + r"u_ring\."),
]
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PROBE = re.compile(r"^POWER_PROBE (\S+) (.*)$")


class CensusError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CensusError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CensusError(f"{where}: '{text}' is not finite")
    return value


# inputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise CensusError(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(name) for name in COLUMNS]
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CensusError(f"{path}:{number_}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                raise CensusError(f"{path}:{number_}: empty instance or cell")
            values = [number(fields[i], f"{path}:{number_}") for i in index[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise CensusError(f"{path}:{number_}: total_w is not the sum of its parts")
            if name in rows:
                raise CensusError(f"{path}:{number_}: {name} given twice")
            rows[name] = (cell, *values)
    if not rows:
        raise CensusError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number_, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise CensusError(f"{path}:{number_}: line does not parse")
            activity[match.group(1).replace("\\", "")] = (number(match.group(2), f"{path}:{number_}"),
                                                          number(match.group(3), f"{path}:{number_}"))
    if not activity:
        raise CensusError(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = open(need(path)).read()
    body = text.split(";", 1)[1] if ";" in text else ""
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CensusError(f"{path}: statement does not parse: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise CensusError(f"{path}: no instance")
    return instances


def read_window(path):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", open(need(path)).read(), re.M))
    for name in ("steady_start_ns", "steady_end_ns"):
        if name not in figures:
            raise CensusError(f"{path}: no FIGURE {name}")
    return number(figures["steady_start_ns"], path), number(figures["steady_end_ns"], path)


def read_probe(path):
    probes = {}
    text = open(need(path)).read()
    for line in text.splitlines():
        match = PROBE.match(line)
        if match:
            counts = {}
            for item in match.group(2).split():
                key, _, value = item.partition("=")
                if not value.isdigit():
                    raise CensusError(f"{path}: count '{item}' does not parse")
                counts[key] = int(value)
            probes[match.group(1)] = counts
    if "BENCH PASS" not in text:
        raise CensusError(f"{path}: the probe's workload run did not pass")
    return probes, read_window(path)


def read_limits(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    macros = limits.get("power", {}).get("macro_mw")
    if not macros:
        raise CensusError(f"{path}: no [power] macro_mw")
    return macros


# the clock network

def connectivity(netlist, macros):
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (cell in macros and pin.endswith("_out")):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def clock_network(netlist, loads, ports, macros):
    kinds, nets = {}, set()
    stack = list(ports)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            if cell.startswith("ICG") and pin == "CLK":
                kinds[name] = "gate"
                stack.append(pins["GCLK"])
            elif cell.startswith("AO22") and pin in ("A1", "B1"):
                kinds[name] = "mux"
                stack.append(pins["Y"])
            elif BUFFER.match(cell) and pin == "A":
                kinds[name] = "buffer"
                stack.append(pins["Y"])
            elif not (REGISTER.match(cell) and pin == "CLK") and cell not in macros:
                raise CensusError(f"clock net {net} reaches pin {pin} of {name} ({cell}), which the census does not know")
    return kinds, nets


def clock_source(net, netlist, driver, kinds):
    path = []
    while net in driver:
        name, _ = driver[net]
        kind = kinds.get(name)
        if kind == "gate":
            return name, path
        if kind == "mux":
            return None, path
        if kind != "buffer":
            raise CensusError(f"clock net {net} is driven by {name}, neither a clock buffer, gate nor multiplexer")
        path.append(name)
        net = netlist[name][1]["A"]
    return None, path


# helpers

def unit_of(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "others"


def macro_label(name):
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    lane = re.search(r"g_lane\[(\d+)\]\.u_table", name)
    if lane:
        return "table" if lane.group(1) == "0" else f"table {lane.group(1)}"
    return name


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return FLAVOURS.get(match.group(1)) if match else None


def pin_activity(activity, pin):
    if pin not in activity:
        raise CensusError(f"activity.tcl has no pin {pin}")
    return activity[pin]


def q_duty(activity, register, netlist):
    pins = netlist[register][1]
    if "Q" in pins:
        return pin_activity(activity, register + ".Q")[1]
    return 1.0 - pin_activity(activity, register + ".QN")[1]


def find_register(netlist, prefix):
    found = [name for name in netlist if name.startswith(prefix) and
             (len(name) == len(prefix) or name[len(prefix)] in "$_") and REGISTER.match(netlist[name][0])]
    if len(found) != 1:
        raise CensusError(f"{len(found)} registers named {prefix} in the netlist, not one")
    return found[0]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:,.1f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


REPORT = []


def table(title, header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    out = [title, "~" * len(title), "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    REPORT.append("\n".join(out))


# the census

PART_ORDER = ("registers, gated", "registers, always clocked", "registers, spare (unclocked)", "clock gates",
              "clock buffers, leaf", "clock buffers, upper", "clock multiplexers", "hold buffers", "logic")


def read_clock_part(path, rows, registers):
    parts = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "internal_w", "clock_at_rest_w"]:
            raise CensusError(f"{path}: the header is not instance, internal_w, clock_at_rest_w")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CensusError(f"{path}:{number_}: {len(fields)} fields, not 3")
            internal, at_rest = (number(field, f"{path}:{number_}") for field in fields[1:])
            name = fields[0].replace("\\", "")
            if name not in rows:
                raise CensusError(f"{path}:{number_}: {name} is not in the power table")
            if abs(internal - rows[name][1]) > 1e-12 + 1e-6 * abs(internal):
                raise CensusError(f"{path}:{number_}: {name} draws {internal} W internal, the run {rows[name][1]} W")
            parts[name] = internal - at_rest
    missing = [name for name in registers if name not in parts]
    if missing:
        raise CensusError(f"{path} lacks {len(missing)} registers, {missing[0]} first")
    return parts


def census(arguments):
    run = arguments.run
    instances = arguments.instances or os.path.join(run, "power", "instances.tsv")
    rows = read_instances(instances)
    netlist = read_netlist(os.path.join(run, "layout", "final.v"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    report = json.load(open(need(os.path.join(run, "report.json"))))
    window = read_window(os.path.join(run, "activity", "run.log"))
    probes, probe_window = read_probe(arguments.counts)
    macro_mw = read_limits(arguments.limits)
    hold = {line.strip() for line in open(need(arguments.hold_buffers)) if line.strip()}
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise CensusError(f"report.json has no figure {name}")

    # the netlist, the power table and the hold buffer list agree
    missing = [name for name in netlist if name not in rows]
    if missing:
        raise CensusError(f"{instances} lacks {len(missing)} instances of the netlist, {missing[0]} first")
    extra = [name for name in rows if name not in netlist and rows[name][4] != 0.0]
    if extra:
        raise CensusError(f"{instances} draws power in {len(extra)} instances outside the netlist, {extra[0]} first")
    lost = sorted(name for name in hold if name not in netlist)
    if lost:
        raise CensusError(f"{len(lost)} hold buffers of {arguments.hold_buffers} are not in the netlist, {lost[0]} first")
    if probe_window != window:
        raise CensusError(f"the probe's run printed the window {probe_window}, the sign-off run {window}")

    # window and clock
    core_density = pin_activity(activity, "clk_core")[0]
    frequency = core_density / 2.0
    seconds = (window[1] - window[0]) * 1e-9
    cycles = round(seconds * frequency)

    # clock network, and each register's clock traced back to a gate or to a root
    slice_ = "u_slice." if any(name.startswith("u_slice.") for name in netlist) else ""
    macros = [name for name, (cell, _) in netlist.items() if cell in macro_mw]
    if not macros:
        raise CensusError("no macro of the limits' [power] macro_mw in the netlist")
    macro_cells = {netlist[name][0] for name in macros}
    driver, loads = connectivity(netlist, macro_cells)
    kinds, clock_nets = clock_network(netlist, loads, arguments.clock_ports, macro_cells)
    registers, spares = {}, []
    for name, (cell, pins) in netlist.items():
        if not REGISTER.match(cell):
            continue
        if pins.get("CLK") not in clock_nets:
            if "Q" in pins or "QN" in pins:
                raise CensusError(f"register {name} drives an output but has no clock from {', '.join(arguments.clock_ports)}")
            spares.append(name)
            continue
        registers[name] = clock_source(pins["CLK"], netlist, driver, kinds)[0]
    clock_part = read_clock_part(arguments.clock_part, rows, list(registers) + spares)

    # what each clock buffer drives
    drives = collections.defaultdict(set)
    for name, kind in kinds.items():
        if kind != "buffer":
            continue
        for load, _ in loads[netlist[name][1]["Y"]]:
            if load in macros:
                drives[name].add("macro")
            elif load in registers:
                drives[name].add("gated" if registers[load] else "free")
            elif kinds.get(load) == "gate":
                drives[name].add("gate")

    # power by part
    parts = collections.OrderedDict()
    def add(part, name):
        entry = parts.setdefault(part, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += rows[name][3]

    views = sorted(macros, key=lambda name: (not macro_label(name).startswith("bank"), macro_label(name)))
    for name in views:
        add(f"{macro_label(name)} view", name)
    fixed = sum(macro_mw[netlist[name][0]] for name in macros) * 1e-3
    for part in PART_ORDER:
        parts[part] = [0, 0.0, 0.0]
    for name in netlist:
        if name in macros:
            continue
        if name in registers:
            add(f"registers, {'gated' if registers[name] else 'always clocked'}", name)
        elif name in spares:
            add("registers, spare (unclocked)", name)
        elif kinds.get(name) == "buffer":
            add("clock buffers, leaf" if drives[name] & {"macro", "gated", "free"} else "clock buffers, upper", name)
        elif kinds.get(name) == "mux":
            add("clock multiplexers", name)
        elif kinds.get(name) == "gate":
            add("clock gates", name)
        elif name in hold:
            add("hold buffers", name)
        else:
            add("logic", name)
    total = sum(entry[1] for entry in parts.values()) + fixed
    if abs(total * 1e3 - figures["power_mw"]) > 0.005:
        raise CensusError(f"the parts add up to {total * 1e3:.3f} mW, the run's figure is {figures['power_mw']:.3f} mW")
    view_power = sum(rows[name][4] for name in macros)
    if abs((view_power + fixed) * 1e3 - figures["macro_power_mw"]) > 0.005:
        raise CensusError("the macro views and the fixed macro figures do not give the run's macro power")

    part_rows = []
    for part, (count, power, leakage) in parts.items():
        if part == PART_ORDER[0]:
            part_rows.append(("macro figures of the requirements", "", mw(fixed), "", percent(fixed, total)))
        part_rows.append((part, f"{count:,}", mw(power), uw(leakage), percent(power, total)))
    leakage_total = sum(entry[2] for entry in parts.values())
    part_rows.append(("total", f"{sum(entry[0] for entry in parts.values()):,}", mw(total), uw(leakage_total), "100.0%"))
    table("Power by part", ("Part", "Cells", "Power (mW)", "Leakage (uW)", "Share"), part_rows)

    # registers by unit
    by_unit = collections.OrderedDict((label, collections.Counter()) for label, _ in UNITS + [("others", "")])
    for name, gate in registers.items():
        entry = by_unit[unit_of(name)]
        kind = "gated" if gate else "free"
        entry[kind] += 1
        entry[kind + "_power"] += rows[name][4]
        entry[kind + "_clock"] += clock_part[name]
    unit_rows = []
    for label, entry in list(by_unit.items()) + [("total", sum(by_unit.values(), collections.Counter()))]:
        unit_rows.append((label, f"{entry['gated']:,}", mw(entry["gated_power"]), f"{entry['free']:,}",
                          mw(entry["free_power"]), mw(entry["free_clock"]), mw(entry["gated_power"] + entry["free_power"])))
    table("Registers by unit",
          ("Unit", "Gated", "Gated (mW)", "Always clocked", "Always clocked (mW)", "Their clock pins (mW)", "All (mW)"),
          unit_rows)

    # macro clock pins
    probe_banks = {}
    for path, counts in probes.items():
        bank = re.search(r"g_bank\[(\d+)\]\.u_bank\.", path)
        if bank:
            probe_banks[int(bank.group(1))] = counts
    ports, energy, port_rows = collections.OrderedDict(), {}, []
    for name in views:
        pins = [(pin, pin_activity(activity, f"{name}.{pin}")[0]) for pin, net in sorted(netlist[name][1].items())
                if net in clock_nets]
        if not pins:
            raise CensusError(f"no clock pin of {name} on the clock network")
        dynamic = rows[name][1] + rows[name][2]
        energy[name] = dynamic / (sum(density for _, density in pins) / 2.0) if any(d for _, d in pins) else float("nan")
        bank = re.search(r"g_bank\[(\d+)\]", name)
        for position, (pin, density) in enumerate(pins):
            ports[(name, pin)] = density
            edges = round(density * seconds / 2.0)
            if bank:
                counts = probe_banks.get(int(bank.group(1)))
                if counts is None:
                    raise CensusError(f"the probe log has no counts of {macro_label(name)}")
                counted = counts["reads" if pin.startswith("r") else "writes"]
                if counted != edges:
                    raise CensusError(f"{macro_label(name)} {pin}: {edges} edges in the activity, {counted} in the probe's run")
            port_rows.append((macro_label(name), pin, f"{edges:,}", f"{density / core_density:.3f}",
                              mw(dynamic) if position == 0 else "", f"{energy[name] * 1e12:.3f}" if position == 0 else ""))
    table("Macro clock pins in the steady window",
          ("Macro", "Pin", "Edges", "Activity", "View dynamic (mW)", "Energy per edge (pJ)"), port_rows)

    # forwarding
    bank_views = [name for name in views if re.search(r"g_bank\[\d+\]", name)]
    if sorted(probe_banks) != list(range(len(bank_views))):
        raise CensusError("the probe log does not hold every bank")
    forward_rows, totals = [], collections.Counter()
    for bank in sorted(probe_banks):
        counts = probe_banks[bank]
        prefix = f"{slice_}g_bank[{bank}].u_bank."
        selects = {kind: find_register(netlist, prefix + f"select_{kind}") for kind in ("forward", "low", "high")}
        d = {kind: pin_activity(activity, register + ".D")[1] for kind, register in selects.items()}
        q = {kind: q_duty(activity, register, netlist) for kind, register in selects.items()}
        updates = counts["read_updates"] + counts["forwarded"]
        totals.update(updates=updates, forwarded=counts["forwarded"], read=counts["read_updates"], clears=counts["clears"])
        totals["d_forward"] += d["forward"]
        totals["d_all"] += sum(d.values())
        totals["q_forward"] += q["forward"]
        totals["q_all"] += sum(q.values())
        forward_rows.append((f"bank {bank}", f"{updates:,}", f"{counts['read_updates']:,}", f"{counts['forwarded']:,}",
                             f"{counts['clears']:,}", percent(counts["forwarded"], updates),
                             percent(d["forward"], sum(d.values())), percent(q["forward"], sum(q.values()))))
    forward_rows.append(("all", f"{totals['updates']:,}", f"{totals['read']:,}", f"{totals['forwarded']:,}",
                         f"{totals['clears']:,}", percent(totals["forwarded"], totals["updates"]),
                         percent(totals["d_forward"], totals["d_all"]), percent(totals["q_forward"], totals["q_all"])))
    table("Bank updates served by the forward register",
          ("Bank", "Updates", "Read", "Forwarded", "Clears", "Forwarded share", "From the D pins' duty",
           "From the registers' duty"), forward_rows)
    if arguments.parts_only:
        return

    # (a) bank access skip
    skip_rows, skip_total = [], collections.Counter()
    for name in bank_views:
        counts = probe_banks[int(re.search(r"g_bank\[(\d+)\]", name).group(1))]
        reads, writes = counts["forwarded"], counts["forwarded_after_update"]
        buffer_saving = 0.0
        for (owner, pin), density in ports.items():
            if owner == name and density:
                _, path = clock_source(netlist[name][1][pin], netlist, driver, kinds)
                per_edge = sum(rows[buffer][1] + rows[buffer][2] for buffer in path) / (density / 2.0)
                buffer_saving += per_edge * (reads if pin.startswith("r") else writes) / seconds
        skipped = reads + writes
        pin_edges = counts["reads"] + counts["writes"]
        view_saving = energy[name] * skipped / seconds
        skip_total.update(reads=reads, writes=writes, edges=pin_edges, view=view_saving, buffers=buffer_saving)
        skip_rows.append((macro_label(name), f"{reads:,}", f"{writes:,}", percent(skipped, pin_edges),
                          mw(view_saving), mw(buffer_saving), mw(view_saving + buffer_saving)))
    skip_rows.append(("all", f"{skip_total['reads']:,}", f"{skip_total['writes']:,}",
                      percent(skip_total["reads"] + skip_total["writes"], skip_total["edges"]), mw(skip_total["view"]),
                      mw(skip_total["buffers"]), mw(skip_total["view"] + skip_total["buffers"])))
    table("Measure (a): bank access skip",
          ("Bank", "Reads skipped", "Writes skipped", "Pin edges skipped", "Views (mW)", "Pin buffers (mW)",
           "Saving (mW)"), skip_rows)

    # (b) clock gates on the crossbar's and the unpacker's data registers
    groups = collections.OrderedDict()
    for name in registers:
        xbar = re.match(SLICE + r"u_xbar\.stage_data\[(\d+)\]\[(\d+)\]", name)
        queue = re.match(SLICE + r"u_unpacker\.g_queue\[(\d+)\]\.(head|tail)\[\d+\]", name)
        if xbar:
            groups.setdefault(("crossbar", int(xbar.group(1)), int(xbar.group(2)) // 32), []).append(name)
        elif queue:
            if queue.group(1) != "0":
                raise CensusError("the probe counts the loads of lane 0's beat queue only")
            groups.setdefault(("unpacker", queue.group(2), 0), []).append(name)
    if not any(key[0] == "crossbar" for key in groups) or not any(key[0] == "unpacker" for key in groups):
        raise CensusError("no crossbar or no unpacker data register in the netlist")
    if any(registers[name] for names in groups.values() for name in names):
        raise CensusError("a crossbar or unpacker data register is gated already")
    xbar_probe = {int(path.rsplit("bank", 1)[1]): counts for path, counts in probes.items() if ".u_xbar." in path}
    unpacker_probe = [counts for path, counts in probes.items() if ".u_unpacker." in path]
    if sorted(xbar_probe) != list(range(8)) or len(unpacker_probe) != 1:
        raise CensusError("the probe log lacks the crossbar's or the unpacker's counts")

    rates, rate_rows = {}, []
    for bank in range(8):
        valid = find_register(netlist, f"{slice_}u_xbar.stage_valid[0][{bank}]")
        entering = pin_activity(activity, valid + ".D")[1]
        held = q_duty(activity, valid, netlist)
        counts = xbar_probe[bank]
        for stage, duty, loaded in ((0, entering, counts["loads_first"]), (1, held, counts["loads_second"])):
            if abs(duty * cycles - loaded) > 1.5:
                raise CensusError(f"crossbar bank {bank} stage {stage}: the duty gives {duty * cycles:.0f} loads, the probe {loaded}")
            rates[("crossbar", stage, bank)] = duty
        rate_rows.append((f"bank {bank}", f"{entering:.3f}", f"{held:.3f}", f"{counts['loads_first']:,}",
                          f"{counts['loads_second']:,}", percent(counts["gated_first"], counts["toggles_first"]),
                          percent(counts["gated_second"], counts["toggles_second"])))
    queue = unpacker_probe[0]
    for kind in ("head", "tail"):
        rates[("unpacker", kind, 0)] = queue[f"{kind}_loads"] / queue["cycles"]
        rate_rows.append((f"unpacker {kind}", "", "", f"{queue[f'{kind}_loads']:,}", "", "", ""))
    table("Enables of the gates of measure (b)",
          ("Registers", "Stage 0 valid (duty)", "Stage 1 valid (duty)", "Stage 0 or queue loads", "Stage 1 loads",
           "Stage 0 toggles kept", "Stage 1 toggles kept"), rate_rows)

    gates = [(pin_activity(activity, name + ".GCLK")[0] / core_density, rows[name][4])
             for name, kind in kinds.items() if kind == "gate" and netlist[name][0].startswith("ICGx1")]
    if len(gates) < 5:
        raise CensusError("fewer than five clock gates of one drive to price a new gate")

    def gate_cost(rate):
        return statistics.median(power for _, power in sorted(gates, key=lambda item: abs(item[0] - rate))[:5])

    summary, register_rate = collections.OrderedDict(), {}
    for key, names in groups.items():
        unit, stage, bank = key
        label = f"crossbar stage {stage}" if unit == "crossbar" else f"unpacker {stage}"
        now = sum(rows[name][4] for name in names)
        clock = sum(clock_part[name] for name in names)
        data = sum(rows[name][1] + rows[name][2] for name in names) - clock
        rate = rates[key]
        kept = 1.0
        if unit == "crossbar":
            which = "first" if stage == 0 else "second"
            counts = xbar_probe[bank]
            kept = counts[f"gated_{which}"] / counts[f"toggles_{which}"] if counts[f"toggles_{which}"] else 1.0
        for name in names:
            register_rate[name] = rate
        entry = summary.setdefault(label, collections.Counter())
        entry.update(registers=len(names), now=now, clock=clock, clock_removed=clock * (1.0 - rate), data=data,
                     data_removed=data * (1.0 - kept), gates=1, cost=gate_cost(rate), weighted_rate=rate * len(names))
    gating_rows = []
    for label, entry in list(summary.items()) + [("all", sum(summary.values(), collections.Counter()))]:
        saving = entry["clock_removed"] + entry["data_removed"] - entry["cost"]
        gating_rows.append((label, f"{entry['registers']:,}", mw(entry["now"]), mw(entry["clock"]),
                            f"{entry['weighted_rate'] / entry['registers']:.3f}" if label != "all" else "",
                            mw(entry["clock_removed"]), mw(entry["data"]), mw(entry["data_removed"]), f"{entry['gates']}",
                            mw(entry["cost"]), mw(saving), percent(saving, entry["now"])))
    gating_saving = saving
    table("Measure (b): clock gates on the crossbar's and unpacker's data registers",
          ("Registers", "Count", "Now (mW)", "Clock pins (mW)", "Enable", "Clock removed (mW)", "Data (mW)",
           "Data removed (mW)", "Gates", "Gate cost (mW)", "Saving (mW)", "Share"), gating_rows)

    # (c) clock buffers by what they drive
    measure = {name for names in groups.values() for name in names}
    classes = collections.OrderedDict()
    for name, kind in kinds.items():
        if kind != "buffer":
            continue
        sinks = drives[name]
        driven = [load for load, _ in loads[netlist[name][1]["Y"]] if load in registers]
        if not sinks & {"macro", "gated", "free"}:
            label = "upper: buffers and clock gates"
        elif sinks == {"macro"}:
            label = "leaf: one macro clock pin"
        elif sinks == {"gated"}:
            label = "leaf: gated registers only"
        elif sinks == {"free"} and set(driven) <= measure:
            label = "leaf: free registers of measure (b) only"
        elif sinks == {"free"}:
            label = "leaf: other free registers only"
        elif sinks == {"free", "gate"}:
            label = "leaf: free registers and clock gates"
        else:
            label = "leaf: " + ", ".join(sorted(sinks))
        removed = 0.0
        if label == "leaf: free registers of measure (b) only":
            rate = statistics.mean(register_rate[load] for load in driven)
            removed = (rows[name][1] + rows[name][2]) * (1.0 - rate)
        entry = classes.setdefault(label, collections.Counter())
        entry.update(buffers=1, registers=len(driven), power=rows[name][4], removed=removed)
    tree_rows = [(label, f"{entry['buffers']:,}", f"{entry['registers']:,}", mw(entry["power"]),
                  mw(entry["removed"]) if entry["removed"] else "")
                 for label, entry in sorted(classes.items())]
    every = sum(classes.values(), collections.Counter())
    tree_rows.append(("all clock buffers", f"{every['buffers']:,}", f"{every['registers']:,}", mw(every["power"]),
                      mw(every["removed"])))
    table("Measure (c): clock buffers by what they drive",
          ("Buffers", "Count", "Registers driven", "Power (mW)", "Behind the gates of (b) (mW)"), tree_rows)

    # (d) leakage by threshold flavour
    by_flavour = collections.OrderedDict((kind, collections.Counter()) for kind in ("SLVT", "LVT", "RVT"))
    per_master = collections.defaultdict(list)
    for name, (cell, _) in netlist.items():
        kind = flavour(cell)
        if kind:
            by_flavour[kind].update(cells=1, leakage=rows[name][3], power=rows[name][4])
            per_master[cell].append(rows[name][3])
    macro_leakage = sum(rows[name][3] for name in macros)
    flavour_rows = [(kind, f"{entry['cells']:,}", uw(entry["leakage"]), mw(entry["power"]))
                    for kind, entry in by_flavour.items()]
    flavour_rows.append(("macro views", f"{len(macros)}", uw(macro_leakage), mw(view_power)))
    leakage_all = sum(entry["leakage"] for entry in by_flavour.values()) + macro_leakage
    if abs(leakage_all * 1e3 - figures["leakage_power_mw"]) > 0.0005:
        raise CensusError("the leakage by flavour does not give the run's leakage")
    flavour_rows.append(("total", "", uw(leakage_all), ""))
    table("Measure (d): leakage by threshold flavour at TT", ("Cells", "Count", "Leakage (uW)", "Power (mW)"), flavour_rows)

    # an SLVT cell against the mean leakage of its LVT twin in the same run
    twin_rows, slvt_cost = [], 0.0
    for part in ("clock network", "registers", "logic"):
        entry = collections.Counter()
        for name, (cell, _) in netlist.items():
            if flavour(cell) != "SLVT":
                continue
            if part != ("clock network" if name in kinds else "registers" if name in registers or name in spares else "logic"):
                continue
            entry.update(cells=1, leakage=rows[name][3])
            twin = re.sub(r"_SL$", "_L", cell)
            if per_master.get(twin):
                entry.update(twinned=1, twinned_leakage=rows[name][3], twin_leakage=statistics.mean(per_master[twin]))
        if part != "clock network":
            slvt_cost += entry["twinned_leakage"] - entry["twin_leakage"]
        twin_rows.append((part, f"{entry['cells']:,}", uw(entry["leakage"]), f"{entry['twinned']:,}",
                          uw(entry["twinned_leakage"]), uw(entry["twin_leakage"]),
                          uw(entry["twinned_leakage"] - entry["twin_leakage"])))
    table("SLVT cells against their LVT twins",
          ("Part", "SLVT cells", "Leakage (uW)", "With an LVT twin", "Their leakage (uW)", "Twins at LVT (uW)",
           "Cost of SLVT (uW)"), twin_rows)

    measures = [("a", "bank access skip", skip_total["view"] + skip_total["buffers"]),
                ("b", "clock gates on the crossbar's and unpacker's data registers", gating_saving),
                ("c", "leaf buffers that then sit behind those gates", every["removed"]),
                ("d", "LVT twins for the SLVT registers and logic, leakage", slvt_cost)]
    all_four = sum(value for _, _, value in measures)
    summary_rows = [(letter, label, mw(value), percent(value, total)) for letter, label, value in measures]
    summary_rows.append(("all", "", mw(all_four), percent(all_four, total)))
    table("Savings of the planned measures", ("Measure", "Change", "Saving (mW)", "Of the run's figure"), summary_rows)

    REPORT.append(f"Window {window[0]} to {window[1]} ns: {cycles:,} cycles of clk_core at {frequency / 1e9:.3f} GHz. "
          f"Sign-off's figures: {figures['power_mw']:.3f} mW, leakage {figures['leakage_power_mw']:.3f} mW.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--counts", required=True, help="log of the RTL workload run with scripts/power_probe.sv")
    parser.add_argument("--clock-part", required=True, help="table of scripts/power_clock_part.tcl")
    parser.add_argument("--hold-buffers", required=True, help="the layout's list of hold buffers")
    parser.add_argument("--limits", required=True, help="the level's limits, with the macro figures")
    parser.add_argument("--instances", help="a power table in place of the run's power/instances.tsv")
    parser.add_argument("--parts-only", action="store_true",
                        help="stop after the parts, port activity and forward hits, for a run with the measures built")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "clk_det", "clk_ring", "clk_scan"])
    arguments = parser.parse_args()
    try:
        census(arguments)
    except KeyError as error:
        sys.exit(f"power_census: FAIL: no count or field {error}")
    except (CensusError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_census: FAIL: {error}")
    print("\n".join(REPORT))


if __name__ == "__main__":
    main()
