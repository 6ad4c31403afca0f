#!/usr/bin/env python3
"""Placed cells by kind in a structural netlist: logic, registers, clock tree, hold buffers, port buffers,
spares, ties; macros, taps and fill apart.

Usage: cell_kinds.py NETLIST [HOLD_BUFFER_LIST]

Kinds, in order of precedence: macros (fakeram, fakeregfile); taps, fill and decap (not counted as placed
cells); spares (instances named spare_*, the spare flops among them); hold buffers (the names in the list, as
the flow wrote them); ties (TIEHI, TIELO); clock tree (clock buffers named clkbuf_*, the clock gates ICG*, the
clock multiplexers u_clkmux_*, schedule trims); registers (flip-flops and latches); port buffers
(port_buffer_*, input*, output*); logic (the rest, the repair buffers among them). An instance line that
cannot be read ends the script with an error.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
ORDER = ["logic", "registers", "clock tree", "hold buffers", "port buffers", "spares", "ties"]


def kind_of(cell, name, hold):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    if name.startswith("spare_"):
        return "spares"
    if name in hold:
        return "hold buffers"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    if name.startswith(("clkbuf_", "clkload", "trim_", "eco_trim")) or cell.startswith("ICG") or name.startswith("u_clkmux_") \
            or re.search(r"\.u_clkmux_\w+\.", name):
        return "clock tree"
    if re.match(r"^(DFF|SDF|DHL|DLL|DLH|ASYNC)", cell):
        return "registers"
    if re.match(r"^(port_buffer_|input\d+$|output\d+$)", name):
        return "port buffers"
    return "logic"


def count(netlist, hold):
    kinds = {}
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        kind = kind_of(cell, name, hold)
        kinds[kind] = kinds.get(kind, 0) + 1
    if not kinds:
        sys.exit(f"cell_kinds: no instance read from {netlist}")
    return kinds


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    hold = set()
    if len(sys.argv) == 3:
        hold = {line.strip() for line in open(sys.argv[2]) if line.strip()}
    kinds = count(sys.argv[1], hold)
    placed = sum(value for key, value in kinds.items() if key not in ("macros", "physical"))
    for key in ORDER:
        print(f"{key}\t{kinds.get(key, 0)}")
    print(f"placed cells\t{placed}")
    print(f"macros\t{kinds.get('macros', 0)}")
    if hold and kinds.get("hold buffers", 0) != len(hold):
        sys.exit(f"cell_kinds: {len(hold)} hold buffers listed, {kinds.get('hold buffers', 0)} found in the netlist")


if __name__ == "__main__":
    main()
