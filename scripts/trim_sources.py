#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TRIM_NAME = re.compile(r"^(trim_|loop_trim_|eco_trim)[0-9_]+$")
TREE_LINE = re.compile(r"^(schedule|loop) trim (\S+): (\S+), (-?[0-9.]+) ps from plan$")
TREE_END = re.compile(r"^after the tree \S+: setup WNS")
ECO_LINE = re.compile(r"^eco trim (\S+): (\S+), (-?[0-9.]+) ps, estimate (-?[0-9.]+), plan (-?[0-9.]+), aim (-?[0-9.]+)$")
ECO_END = re.compile(r"^router violations [0-9]+$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"{what} {path} cannot be read: {error.strerror}")


def tree_trims(path):
    kept = []
    ended = False
    for number, line in enumerate(read_lines(path, "tree stage log"), 1):
        if "trim " in line and re.match(r"^(schedule|loop) trim ", line):
            match = TREE_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed trim line: {line}")
            if ended:
                fail(f"{path}:{number}: trim line after the tree's slack report")
            if match.group(3) != "none":
                kept.append(match.group(3))
        elif TREE_END.match(line):
            ended = True
    if not ended:
        fail(f"{path}: no 'after the tree' slack line, so the stage's trim step did not finish")
    return kept


def eco_trims(path):
    cells = []
    ended = False
    for number, line in enumerate(read_lines(path, "eco stage report"), 1):
        if line.startswith("eco trim "):
            match = ECO_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed trim line: {line}")
            if match.group(2) != "none":
                cells.append(match.group(2))
        elif ECO_END.match(line):
            ended = True
    if not ended:
        fail(f"{path}: no 'router violations' line, so the report is incomplete")
    return cells


def def_trims(path):
    trims = {}
    declared = None
    count = 0
    inside = False
    for number, line in enumerate(read_lines(path, "final DEF"), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    fail(f"{path}:{number}: unparsed COMPONENTS line: {line}")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if words[:1] == ["-"]:
            if len(words) < 3:
                fail(f"{path}:{number}: unparsed component: {line}")
            count += 1
            if TRIM_NAME.match(words[1]):
                trims[words[1]] = words[2]
    else:
        fail(f"{path}: no complete COMPONENTS section")
    if count != declared:
        fail(f"{path}: COMPONENTS declares {declared} cells and lists {count}")
    return trims


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree-log", required=True)
    parser.add_argument("--eco-report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    tree = tree_trims(args.tree_log)
    eco = Counter(eco_trims(args.eco_report))
    layout = def_trims(args.def_file)
    layout_tree = {name for name in layout if not name.startswith("eco_trim")}
    layout_eco = Counter(cell for name, cell in layout.items() if name.startswith("eco_trim"))

    problems = []
    for name in sorted(layout_tree - set(tree)):
        problems.append(f"{name} ({layout[name]}) is in the DEF and not in the tree stage's log")
    for name in sorted(set(tree) - layout_tree):
        problems.append(f"{name} is named by the tree stage's log and not in the DEF")
    if eco != layout_eco:
        problems.append(f"eco trims by cell differ: report {dict(sorted(eco.items()))}, DEF {dict(sorted(layout_eco.items()))}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    sources = f"{args.tree_log}, {args.eco_report} and {args.def_file}"
    # a distinct status, since the slew check then has nothing to judge
    if not layout:
        print(f"NOT APPLICABLE: no clock trim in {sources}, so no trim slew is judged")
        sys.exit(2)
    print(f"PASS {len(layout)} clock trims agree in {sources} "
          f"({len(layout_tree)} from the tree, {sum(layout_eco.values())} from the eco)")


if __name__ == "__main__":
    main()
