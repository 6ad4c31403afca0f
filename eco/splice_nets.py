"""Copy the wiring of the changed nets from the router's scratch DEF into the connected DEF, so that every
other net keeps release 1.1's wiring shape for shape.

usage: python3 eco/splice_nets.py CONNECTED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
"""
import sys


def net_entries(lines):
    """Map each net name of the NETS section to the span of its entry's lines."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n")
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            sys.exit(f"unexpected line {index + 1} in NETS: {lines[index].rstrip()}")
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index(f"END {name}\n")
    return lines[start + 1:end]


def main():
    connected_path, routed_path, changed_path, out_path = sys.argv[1:5]
    with open(connected_path) as handle:
        connected = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # the router may only use vias that the block already defines
    if section(routed, "VIAS") != section(connected, "VIAS"):
        sys.exit("the routed DEF defines vias that the connected DEF does not")

    connected_entries = net_entries(connected)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in changed:
        if name not in connected_entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from one of the DEFs")
        first, last = routed_entries[name]
        entry = routed[first:last]
        old_first, old_last = connected_entries[name]
        # the pins must be the same, and only the wiring is taken
        old_pins = "".join(connected[old_first:old_last]).split("+ USE")[0].split()
        new_pins = "".join(entry).split("+ USE")[0].split()
        if old_pins != new_pins:
            sys.exit(f"net {name} has other pins in the routed DEF")
        replacements[old_first] = (old_last, entry)

    out = []
    index = 0
    while index < len(connected):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last
        else:
            out.append(connected[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(replacements)} nets into {out_path}")


if __name__ == "__main__":
    main()
