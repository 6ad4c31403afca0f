#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL shift power: {text}")
    sys.exit(1)


def read_report(path):
    if not path.exists():
        fail(f"no {path}")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser(description="Figures of sign-off's power check on the scan shift, split by part.")
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--design", required=True, help="design file of the run, for its macros")
    parser.add_argument("--functional-mw", type=float, help="power of the functional workload in mW, for the comparison")
    options = parser.parse_args()

    run = Path(options.run)
    checks = read_report(run / "report.json").get("checks", {})
    check = checks.get("power")
    if not check:
        fail(f"{run / 'report.json'} has no power check")
    items = {item["name"]: item for item in check["items"]}
    if check["status"] != "pass":
        fail("the power check ended %s: %s" % (check["status"], "; ".join(item["text"] for item in check["items"] if item["status"] != "pass")))

    # The check passes a mode shift run on a workload that leaves clk_scan still, with a note only, and its
    # figure is then that of the functional clocks. A shift figure needs the period item of clk_scan.
    total = items.get("total", {}).get("text", "")
    if "mode shift" not in total:
        fail(f"the run is not in mode shift: {total or 'no total item'}")
    period = items.get("period/clk_scan")
    if not period or period["status"] != "pass":
        fail("no passed period item of clk_scan, so the workload did not shift at the mode's period")
    annotated = items.get("annotated")
    if not annotated or annotated["status"] != "pass":
        fail("no passed annotation item")

    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    macros = set(json.loads(Path(options.design).read_text())["macros"])
    views = {}
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in macros:
                views[row["cell"]] = views.get(row["cell"], 0.0) + float(row["total_w"]) * 1e3
    if not views:
        fail(f"no instance of {' '.join(sorted(macros))} in {run / 'power' / 'instances.tsv'}")
    view_total = sum(views.values())
    added = figures["macro_power_mw"] - view_total
    simulated = figures["power_mw"] - added

    print(f"run:        {total}")
    print(f"            {period['text']}")
    print(f"annotated:  {annotated['text']}")
    rows = [
        ("total", figures["power_mw"]),
        ("internal", figures["internal_power_mw"]),
        ("switching", figures["switching_power_mw"]),
        ("leakage", figures["leakage_power_mw"]),
        ("clock", figures["clock_power_mw"]),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("macros", figures["macro_power_mw"]),
    ]
    rows += [(f"  {cell} views", value) for cell, value in sorted(views.items())]
    rows += [("  requirements' figures", added), ("without the requirements' figures", simulated)]
    for name, value in rows:
        print(f"{name:36s} {value:8.3f} mW")
    print(f"clock share of the simulated power: {100 * figures['clock_power_mw'] / simulated:.1f}%")
    print(f"window {figures['workload_ns']:.0f} ns, energy {figures['workload_energy_nj']:.1f} nJ")

    # sign-off's ir check takes the power of the same configuration, so of the shift
    drop = checks.get("ir")
    if drop:
        if drop["status"] != "pass":
            fail("the ir check ended %s: %s" % (drop["status"], "; ".join(item["text"] for item in drop["items"])))
        for item in drop["items"]:
            print(f"ir {item['name']}: {item['text']}")

    if options.functional_mw:
        ratio = 100 * figures["power_mw"] / options.functional_mw
        print(f"functional workload: {options.functional_mw:.2f} mW; shift is {ratio:.1f}% of it")
    print(f"PASS shift power: {figures['power_mw']:.2f} mW in mode shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
