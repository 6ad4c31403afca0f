#!/usr/bin/env python3
"""Tabulate sign-off's static IR drop over the runs of the bump offset study, worst last.

usage: ir_table.py RUN/report.json ...
Each run's folder is named DX_DY after its offset in um. A run without both figures fails the table.
"""
import json
import os
import sys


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
        rows.append((figures["ir_drop_pct"]["value"], figures["ir_drop_mv"]["value"], float(offset[0]), float(offset[1]),
                     check["status"]))
    print(f"{'dx um':>6} {'dy um':>6} {'drop %':>7} {'drop mV':>8}  ir")
    for pct, mv, dx, dy, status in sorted(rows, key=lambda row: (row[2], row[3])):
        print(f"{dx:6g} {dy:6g} {pct:7.3f} {mv:8.2f}  {status}")
    pct, mv, dx, dy, status = max(rows)
    print(f"worst {dx:g} {dy:g} {pct:.3f} {mv:.2f}")


if __name__ == "__main__":
    main(sys.argv[1:])
