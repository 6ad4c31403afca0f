#!/usr/bin/env python3
"""Split the drop at a macro's supply node into the part inside the macro's grid and the part above it.

usage: ir_split.py NET.voltage.csv SUPPLY_V DEF [INSTANCE]

The macro is the one with the worst drop unless INSTANCE is given. The cells in a ring RING um wide
around its footprint hang on the same M7 straps and draw little current each, so their drop stands for
the grid at the macro's edge: the macro's own drop less theirs is the drop inside its grid (M6, M5, the
V4 to V6 arrays and its M4 pins), and theirs is what the mesh, M7 and the cells' via stacks leave at the
macro. The cell with the least drop on the die gives the floor of the cells' own stacks under a bump.
"""
import csv
import re
import sys

RING = 3.0
SIZES = {"fakeregfile_128x64": (8.360, 33.600), "fakeram_256x64": (16.720, 42.000)}


def footprint(def_path, instance):
    escaped = instance.replace("[", r"\[").replace("]", r"\]")
    with open(def_path) as text:
        for line in text:
            if line.startswith("    - " + escaped + " "):
                match = re.search(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
                if not match or match.group(1) not in SIZES:
                    break
                width, height = SIZES[match.group(1)]
                x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                return x, y, x + width, y + height
    sys.exit(f"{def_path}: no macro {instance}")


def main(path, supply, def_path, instance=None):
    supply = float(supply)
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = abs(supply - voltage) if voltage > supply / 2 else voltage
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    if not rows:
        sys.exit(f"{path}: no terminal")
    macros = [row for row in rows if row[0].endswith("u_macro")]
    if instance is None:
        if not macros:
            sys.exit(f"{path}: no macro terminal")
        instance = max(macros, key=lambda row: row[3])[0]
    node = [row for row in macros if row[0] == instance]
    if not node:
        sys.exit(f"{path}: no terminal of {instance}")
    x1, y1, x2, y2 = footprint(def_path, instance)
    ring = [row[3] for row in rows if not row[0].endswith("u_macro")
            and x1 - RING <= row[1] <= x2 + RING and y1 - RING <= row[2] <= y2 + RING
            and not (x1 <= row[1] <= x2 and y1 <= row[2] <= y2)]
    if not ring:
        sys.exit(f"no cell within {RING} um of {instance}")
    macro_drop = max(row[3] for row in node)
    floor = min(row[3] for row in rows if not row[0].endswith("u_macro"))
    mean_ring = sum(ring) / len(ring)
    print(f"macro {instance} at {macro_drop * 1e3:.2f} mV ({100 * macro_drop / supply:.3f}%)")
    print(f"ring of {len(ring)} cells: least {min(ring) * 1e3:.2f}, mean {mean_ring * 1e3:.2f}, worst {max(ring) * 1e3:.2f} mV")
    print(f"inside the macro's grid {(macro_drop - mean_ring) * 1e3:.2f} mV, above it {mean_ring * 1e3:.2f} mV, "
          f"least cell on the die {floor * 1e3:.2f} mV")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
