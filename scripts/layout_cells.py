#!/usr/bin/env python3
"""Cells of a layout netlist by kind, with the cells that layout added split from those of synthesis.

Usage: layout_cells.py SYNTH_NETLIST LAYOUT_NETLIST [HOLD_BUFFER_LIST]

The kinds are those of cell_kinds.py. Within them, clock gates and clock multiplexers are told from clock
buffers, the scan-enable tree (scan_en_tree_*) from other logic, and a buffer or inverter that synthesis did
not have from the synthesized logic, as a repair buffer. Other logic that synthesis did not have is counted
as rebuilt logic, and the synthesized cells that layout removed are counted apart.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import INSTANCE, KEYWORDS, kind_of  # noqa: E402

ORDER = ["synthesized logic", "repair buffers and inverters", "rebuilt logic", "scan-enable tree", "registers",
         "clock gates", "clock multiplexers", "clock buffers", "hold buffers", "port buffers", "ties", "spares"]


def instances(netlist):
    cells = {}
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"layout_cells: no instance read from {netlist}")
    return cells


def fine_kind(cell, name, hold, synthesized):
    kind = kind_of(cell, name, hold)
    if kind == "clock tree":
        if cell.startswith("ICG"):
            return "clock gates"
        if "u_clkmux_" in name:
            return "clock multiplexers"
        return "clock buffers"
    if kind == "logic":
        if name.startswith("scan_en_tree_"):
            return "scan-enable tree"
        if name in synthesized:
            return "synthesized logic"
        if re.match(r"^(BUF|INV)", cell):
            return "repair buffers and inverters"
        return "rebuilt logic"
    return kind


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    synthesized = instances(sys.argv[1])
    layout = instances(sys.argv[2])
    hold = set()
    if len(sys.argv) == 4:
        hold = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    kinds = {}
    for name, cell in layout.items():
        kind = fine_kind(cell, name, hold, synthesized)
        kinds[kind] = kinds.get(kind, 0) + 1
    unknown = set(kinds) - set(ORDER) - {"macros", "physical"}
    if unknown:
        sys.exit(f"layout_cells: kinds without a row: {sorted(unknown)}")
    for key in ORDER:
        print(f"{key}\t{kinds.get(key, 0)}")
    placed = sum(value for key, value in kinds.items() if key not in ("macros", "physical"))
    removed = sum(1 for name, cell in synthesized.items() if name not in layout
                  and kind_of(cell, name, set()) not in ("macros", "physical"))
    print(f"placed cells\t{placed}")
    print(f"macros\t{kinds.get('macros', 0)}")
    print(f"synthesized cells removed\t{removed}")


if __name__ == "__main__":
    main()
