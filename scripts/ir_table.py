#!/usr/bin/env python3
"""Tabulate sign-off's static IR drop over the runs of the bump offset study, worst last.

usage: ir_table.py RUN/report.json ...
Each run's folder is named DX_DY after its offset in um. A run without both figures, or without a readable
drop on each rail, fails the table.
"""
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)")


def main(paths):
    if not paths:
        sys.exit("no runs given")
    rows = []
    for path in paths:
        offset = os.path.basename(os.path.dirname(path)).split("_")
        report = json.load(open(path))
        check = report["checks"].get("ir", {})
        figures = check.get("figures", {})
        if check.get("status") not in ("pass", "fail") or "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            sys.exit(f"{path}: ir gave no figure ({check.get('status')})")
        rails = {}
        for item in check.get("items", []):
            match = ITEM.match(item.get("text", ""))
            rail = item.get("name", "").split("/")[-1]
            if rail in RAILS and match:
                rails[rail] = (float(match.group(1)), match.group(3))
        if set(rails) != set(RAILS):
            sys.exit(f"{path}: no drop read for {sorted(set(RAILS) - set(rails))}")
        rows.append((figures["ir_drop_pct"]["value"], figures["ir_drop_mv"]["value"], float(offset[0]), float(offset[1]),
                     check["status"], rails))
    print(f"{'dx um':>6} {'dy um':>6} {'drop %':>7} {'drop mV':>8}  {'ir':4} {'VDD %':>7} {'VSS %':>7}  worst node")
    for pct, mv, dx, dy, status, rails in sorted(rows, key=lambda row: (row[2], row[3])):
        rail = max(RAILS, key=lambda name: rails[name][0])
        print(f"{dx:6g} {dy:6g} {pct:7.3f} {mv:8.2f}  {status:4} {rails['VDD'][0]:7.3f} {rails['VSS'][0]:7.3f}  "
              f"{rails[rail][1]}, {rail}")
    for rail in RAILS:
        row = max(rows, key=lambda row: row[5][rail][0])
        print(f"rail {rail} at {row[2]:g} {row[3]:g}: {row[5][rail][0]:.3f}")
    pct, mv, dx, dy, status, rails = max(rows, key=lambda row: row[0])
    print(f"worst {dx:g} {dy:g} {pct:.3f} {mv:.2f}")


if __name__ == "__main__":
    main(sys.argv[1:])
