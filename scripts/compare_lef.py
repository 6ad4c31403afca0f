"""Compare a block's LEF with a released one: outline, every signal pin's layer and shapes, the supply
shapes on the top layers, and the bump sites of the sign-off bump file on both.

usage: python3 scripts/compare_lef.py NEW_LEF RELEASED_LEF BUMPS_TOML [TOP_LAYERS]
"""
import re
import sys
import tomllib

SUPPLIES = ("VDD", "VSS")


def parse(path):
    macro = {"size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "shapes": set()}
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: a pin shape with no layer")
            values = [float(value) for value in words[1:] if not value.startswith("MASK")]
            if len(values) != 4:
                sys.exit(f"{path}:{number}: a pin shape that is not one rectangle: {line}")
            macro["pins"][pin]["shapes"].add((layer, *(round(value, 4) for value in values)))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            sys.exit(f"{path}:{number}: a pin shape this comparison does not read: {line}")
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"{path}: no macro outline or no pins")
    return macro


def on_shape(shapes, layer, x, y):
    return any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    new_path, released_path, bumps_path = sys.argv[1:4]
    top_layers = sys.argv[4].split(",") if len(sys.argv) > 4 else ["M8", "M9"]
    new = parse(new_path)
    released = parse(released_path)
    with open(bumps_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    failures = []
    if new["size"] != released["size"]:
        failures.append(f"outline: {new['size']} against {released['size']}")

    signals = sorted(name for name in released["pins"] if name not in SUPPLIES)
    missing = [name for name in signals if name not in new["pins"]]
    extra = sorted(name for name in new["pins"] if name not in SUPPLIES and name not in released["pins"])
    if missing:
        failures.append(f"signal pins missing: {len(missing)}, such as {missing[0]}")
    if extra:
        failures.append(f"signal pins added: {len(extra)}, such as {extra[0]}")
    moved = [name for name in signals if name in new["pins"] and new["pins"][name]["shapes"] != released["pins"][name]["shapes"]]
    turned = [name for name in signals if name in new["pins"] and new["pins"][name]["direction"] != released["pins"][name]["direction"]]
    if moved:
        failures.append(f"signal pins with other layers or shapes: {len(moved)}: {' '.join(moved[:5])}")
    if turned:
        failures.append(f"signal pins with another direction: {len(turned)}: {' '.join(turned[:5])}")

    strap_counts = {}
    for supply in SUPPLIES:
        if supply not in new["pins"] or supply not in released["pins"]:
            failures.append(f"supply pin {supply} missing")
            continue
        new_straps = {shape for shape in new["pins"][supply]["shapes"] if shape[0] in top_layers}
        old_straps = {shape for shape in released["pins"][supply]["shapes"] if shape[0] in top_layers}
        strap_counts[supply] = len(old_straps)
        if not old_straps:
            failures.append(f"{supply}: no shapes on {','.join(top_layers)} in the released LEF")
        elif new_straps != old_straps:
            failures.append(f"{supply} straps on {','.join(top_layers)}: {len(new_straps - old_straps)} added, "
                            f"{len(old_straps - new_straps)} gone")

    bump_count = 0
    for supply, points in sources.items():
        for layer, x, y in points:
            bump_count += 1
            for label, macro in (("new", new), ("released", released)):
                if supply not in macro["pins"] or not on_shape(macro["pins"][supply]["shapes"], layer, x, y):
                    failures.append(f"bump site {supply} {layer} ({x}, {y}) lies on no {supply} shape of the {label} LEF")

    if not bump_count:
        failures.append(f"{bumps_path}: no bump sites")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL LEF comparison: {len(failures)} differences from {released_path}")
        sys.exit(1)
    print(f"PASS LEF comparison: outline {new['size'][0]} x {new['size'][1]} um, {len(signals)} signal pins, "
          f"{sum(strap_counts.values())} supply shapes on {','.join(top_layers)} and {bump_count} bump sites "
          f"as in {released_path}")


if __name__ == "__main__":
    main()
