#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

BENCH_TOP = "scan_shift_power_tb"
BENCH_FILE = "tb/scan_shift_power_tb.sv"
BENCH_DUT = "bia_slice_one_lane"
DESIGN_LINE = re.compile(r'^design[ \t]*=[ \t]*"([^"]+)"[ \t]*$', re.MULTILINE)


def chain_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            if len(fields) != 7:
                sys.exit(f"{path}: not a chain line: {line}")
            length, inversions = int(fields[3]), int(fields[4])
            words.append((length, length * 2 + inversions % 2))
    if not words:
        sys.exit(f"{path}: no chains")
    return words


# the [power] table keeps its other keys and takes the mode, workload and window of the shift
def replace_power(text, settings):
    lines = text.splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        sys.exit("the configuration has no [power] table")
    end = start + 1
    while end < len(lines) and lines[end].strip() and not lines[end].startswith("["):
        end += 1
    kept = [line for line in lines[start + 1:end] if not line.startswith("#") and line.split("=")[0].strip() not in settings]
    table = ["[power]"] + kept + ['%s = "%s"' % item for item in settings.items()]
    return "\n".join(lines[:start] + table + lines[end:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off configuration whose power check runs the scan shift bench in mode shift.")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--dir", required=True, help="folder for the configuration, design file and chain words")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    folder = Path(options.dir)
    folder.mkdir(parents=True, exist_ok=True)
    config = Path(options.config).read_text()
    design = DESIGN_LINE.search(config)
    if not design:
        sys.exit(f"{options.config}: no design line")

    # the window opens once the longest chain is full and lasts four of its lengths, two loads and unloads
    words = chain_words(options.chains)
    longest = max(length for length, word in words)
    fill = math.ceil((longest + 1) / 100) * 100
    window = 4 * longest
    (folder / "chains.hex").write_text("".join("%08x\n" % word for length, word in words))
    plusargs = f"+test=shift +seed={options.seed} +fill_cycles={fill} +window_cycles={window} +chains={folder / 'chains.hex'}"
    (folder / "shift.plusargs").write_text(plusargs + "\n")

    # The power check takes its workload from the design file's bench alone and refuses a run of an extra
    # bench, so the copy of the design file names the shift bench as its bench.
    description = json.loads(Path(design.group(1)).read_text())
    if description["top"] != BENCH_DUT:
        sys.exit(f"{BENCH_FILE} holds {BENCH_DUT}, not {description['top']}")
    description["bench"] = {"top": BENCH_TOP, "files": [BENCH_FILE], "inc": [], "data": [], "seconds": 40,
                            "plusargs": [plusargs]}
    design_copy = folder / "design_shift.json"
    design_copy.write_text(json.dumps(description, indent=2) + "\n")

    power = {"mode": "shift", "workload": plusargs, "from_ns": "shift_start_ns", "to_ns": "shift_end_ns"}
    text = DESIGN_LINE.sub(f'design = "{design_copy}"', replace_power(config, power), count=1)
    (folder / "shift_power.toml").write_text(f"# {options.config} with the scan shift as its power workload\n" + text)
    print(f"shift window: {window} cycles after {fill}, longest chain {longest}, {len(words)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
