#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = "instance,from,to,setup_slack_ps"
FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"{what} {path} cannot be read: {error.strerror}")


def swap_list(path):
    lines = read_lines(path, "swap list")
    if not lines or lines[0] != HEADER:
        fail(f"{path}: first line is not '{HEADER}'")
    swaps = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line: {line}")
        name, before, after, slack = fields
        old = FLAVOUR.match(before)
        new = FLAVOUR.match(after)
        if not old or not new or old.group(2) != "SL" or new.group(2) == "SL" or old.group(1) != new.group(1):
            fail(f"{path}:{number}: not a swap from SLVT to a twin of another flavour: {line}")
        try:
            float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {line}")
        if name in swaps:
            fail(f"{path}:{number}: {name} listed twice")
        swaps[name] = (before, after)
    return swaps


def components(path):
    masters = {}
    declared = None
    inside = False
    for number, line in enumerate(read_lines(path, "DEF"), 1):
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
            masters[words[1]] = words[2]
    else:
        fail(f"{path}: no complete COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path}: {len(masters)} components, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    swaps = swap_list(arguments.list)
    before = components(arguments.before)
    after = components(arguments.after)
    if before.keys() != after.keys():
        names = sorted(before.keys() ^ after.keys())
        fail(f"{len(names)} components are in one DEF and not the other, first {names[0]}")

    changed = {name: (before[name], after[name]) for name in before if before[name] != after[name]}
    failures = 0
    for name, masters in sorted(changed.items()):
        if name not in swaps:
            print(f"FAIL {name} changed from {masters[0]} to {masters[1]} and is not listed")
            failures += 1
        elif swaps[name] != masters:
            print(f"FAIL {name} is listed as {swaps[name][0]} to {swaps[name][1]} and changed from {masters[0]} to {masters[1]}")
            failures += 1
    for name in sorted(swaps.keys() - changed.keys()):
        print(f"FAIL {name} is listed and kept {before.get(name, 'no cell')}")
        failures += 1
    if failures:
        sys.exit(1)
    if not swaps:
        print(f"NOT APPLICABLE: no cell listed in {arguments.list} and none changed from {arguments.before} to {arguments.after}")
        sys.exit(2)
    print(f"PASS {len(swaps)} swapped cells listed, every change from {arguments.before} to {arguments.after} among them")


if __name__ == "__main__":
    main()
