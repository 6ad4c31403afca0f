"""Draw the ECO's region: the cells, the changed nets' wires of release 1.1 and those that the ECO adds,
and the spares in use.

usage: python3 eco/eco1_picture.py RELEASE_SHAPES ECO_SHAPES SPARES OUT_PNG [X0 Y0 X1 Y1 in um]
"""
import sys

import klayout.db as db
import klayout.lay as lay


def read_shapes(path):
    cells, wires = [], set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cell":
                cells.append((fields[1], tuple(int(value) for value in fields[2:6])))
            else:
                wires.add((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
    return cells, wires


def main():
    release_path, eco_path, spares_path, out_path = sys.argv[1:5]
    area = [float(value) for value in sys.argv[5:9]] if len(sys.argv) > 8 else [30, 28, 96, 66]
    release_cells, release_wires = read_shapes(release_path)
    eco_cells, eco_wires = read_shapes(eco_path)
    with open(spares_path) as handle:
        spares = {line.split()[0] for line in handle if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco1")
    layers = {name: layout.layer(number, 0, name) for number, name in
              ((1, "cells"), (2, "spares in use"), (3, "kept wires"), (4, "added wires"), (5, "removed wires"))}
    for name, box in eco_cells:
        top.shapes(layers["spares in use" if name in spares else "cells"]).insert(db.Box(*box))
    for _, _, box in eco_wires & release_wires:
        top.shapes(layers["kept wires"]).insert(db.Box(*box))
    for _, _, box in eco_wires - release_wires:
        top.shapes(layers["added wires"]).insert(db.Box(*box))
    for _, _, box in release_wires - eco_wires:
        top.shapes(layers["removed wires"]).insert(db.Box(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    styles = {"cells": (0xc8c8c8, 0), "spares in use": (0xff8c00, 1), "kept wires": (0x3060c0, 1),
              "added wires": (0xd00000, 1), "removed wires": (0x20a020, 1)}
    view.clear_layers()
    for name, (color, solid) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(name) + 1}/0"
        props.name = name
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*area))
    view.save_image(out_path, 1320, int(1320 * (area[3] - area[1]) / (area[2] - area[0])))
    print(f"{len(eco_wires - release_wires)} shapes added, {len(release_wires - eco_wires)} removed, "
          f"{len(eco_wires & release_wires)} kept on the changed nets")


if __name__ == "__main__":
    main()
