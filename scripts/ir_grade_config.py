#!/usr/bin/env python3
"""Print a study configuration of sign-off's ir check with the macro figures scaled to a faster clock.

usage: ir_grade_config.py --scale FACTOR [--limits TOML] [--config TOML]

The locked limits file fixes power.macro_mw, and a configuration that includes it can't change them. The
study therefore takes a copy of the limits with every macro_mw entry multiplied by FACTOR, and the rest of
the sign-off configuration as it stands (includes, design, vars and files). Its lock check fails, because
it includes no locked limits, so a run of it is a study of the ir check and never a sign-off.
"""
import argparse
import re
import sys

MACRO_LINE = re.compile(r"^macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$")


def scaled_limits(text, factor):
    lines = []
    found = 0
    for line in text.splitlines():
        match = MACRO_LINE.match(line)
        if match:
            found += 1
            value = float(match.group(2)) * factor
            line = f"macro_mw.{match.group(1)} = {value:.4g}"
        lines.append(line)
    if not found:
        sys.exit("no power.macro_mw entry in the limits file")
    return lines


def split_top(lines):
    for number, line in enumerate(lines):
        if line.startswith("["):
            return lines[:number], lines[number:]
    return lines, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limits", default="signoff/bia_slice.limits.toml")
    parser.add_argument("--config", default="signoff/bia_slice.toml")
    args = parser.parse_args()
    if args.scale <= 0:
        sys.exit("the scale must be positive")

    config = open(args.config).read()
    include = re.search(r'^include\s*=\s*\[(.*)\]\s*$', config, re.M)
    if not include:
        sys.exit(f"{args.config}: no include line")
    entries = [entry.strip() for entry in include.group(1).split(",")]
    limits_entry = f'"{args.limits}"'
    if limits_entry not in entries:
        sys.exit(f"{args.config} does not include {args.limits}")
    entries.remove(limits_entry)

    # the configuration's own part, up to its first fault, which the ir check doesn't read
    own = config[include.end():]
    cut = own.find("[[fault]]")
    if cut >= 0:
        own = own[:cut]
    own_keys, own_tables = split_top(own.splitlines())
    limit_keys, limit_tables = split_top(scaled_limits(open(args.limits).read(), args.scale))

    # top-level keys must come ahead of every table
    print(f"# ir study: {args.limits} with power.macro_mw times {args.scale:g}, from scripts/ir_grade_config.py")
    print(f"include = [{', '.join(entries)}]")
    print('name = "bia_slice-grade-ir"')
    print("\n".join(line for line in limit_keys + own_keys if line.strip() and not line.startswith("#")))
    for part in (own_tables, limit_tables):
        text = "\n".join(line for line in part if line.strip() and not line.startswith("#"))
        print()
        print(text.replace("\n[", "\n\n["))


if __name__ == "__main__":
    main()
