import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

design = os.environ.get("DESIGN", "bia_slice")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ.get("BUILD_DIR", os.path.join("build", design))
report_dir = os.path.join(build_dir, "reports")
gds_file = os.path.join(build_dir, "final", design + ".gds")
def_file = os.path.join(build_dir, "final", design + ".def")
width_px = 900
tile_um = 4.0

# routing layers as the technology maps them: GDS layer, wire width and track pitch in um
routing = {"M2": (20, 0.018, 0.036), "M3": (30, 0.018, 0.036), "M4": (40, 0.024, 0.048),
           "M5": (50, 0.024, 0.048), "M6": (60, 0.032, 0.064), "M7": (70, 0.032, 0.064)}
supply_nets = ("VDD", "VSS")


def save(layout, path, properties=None, shown=None):
    view = lay.LayoutView()
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    if properties:
        view.load_layer_props(properties)
    else:
        view.add_missing_layers()
    for layer in view.each_layer():
        if shown is not None and layer.source_layer not in shown:
            layer.visible = False
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height_px = int(width_px * box.height() / box.width())
    view.save_image(path, width_px, height_px)


# layout from the merged GDS, with the kit's colours
layout = db.Layout()
layout.read(gds_file)
# the metal from M2 to M7: the cells' own layers and the M8 and M9 mesh would hide the rest
save(layout, os.path.join(report_dir, "final.png"), os.path.join(platform, "KLayout", "asap7.lyp"),
     shown=(20, 30, 40, 50, 60, 70))

# routing use: in each tile, the share of the tracks of its fullest signal layer that carries metal
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_special_routing = False
routed = db.Layout()
routed.read(def_file, options)
top = routed.top_cell()
die = top.dbbox()
columns = int(die.width() // tile_um) + 1
rows = int(die.height() // tile_um) + 1
use = [[0.0] * columns for _ in range(rows)]
for name, (number, width, pitch) in routing.items():
    index = routed.find_layer(number, 0)
    if index is None:
        continue
    covered = [[0.0] * columns for _ in range(rows)]
    shapes = top.begin_shapes_rec(index)
    shapes.max_depth = 0
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        for row in range(max(0, int(box.bottom // tile_um)), min(rows, int(box.top // tile_um) + 1)):
            for column in range(max(0, int(box.left // tile_um)), min(columns, int(box.right // tile_um) + 1)):
                tile = db.DBox(column * tile_um, row * tile_um, (column + 1) * tile_um, (row + 1) * tile_um)
                part = box & tile
                if not part.empty():
                    covered[row][column] += part.area()
        shapes.next()
    full = tile_um * tile_um * width / pitch
    for row in range(rows):
        for column in range(columns):
            use[row][column] = max(use[row][column], covered[row][column] / full)

# the map as coloured tiles, ten steps from green to red, with the macros outlined
steps = 10
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell(design)
step_layers = [picture.layer(200 + step, 0) for step in range(steps)]
for row in range(rows):
    for column in range(columns):
        step = min(steps - 1, int(use[row][column] * steps))
        cell.shapes(step_layers[step]).insert(db.DBox(column * tile_um, row * tile_um, (column + 1) * tile_um,
                                                      (row + 1) * tile_um))
# macros by their DEF placement and LEF size, since their cells hold no layout
outline = picture.layer(250, 0)
sizes = {}
for path in lefs:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(fake\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
with open(def_file) as placed:
    text = placed.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
for master, x, y in re.findall(r"^\s*-\s+\S+\s+(fake\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    width, height = sizes[master]
    left = int(x) / units
    bottom = int(y) / units
    cell.shapes(outline).insert(db.DBox(left, bottom, left + width, bottom + height))
cell.shapes(outline).insert(die)
properties = os.path.join(report_dir, "congestion.lyp")
with open(properties, "w") as file:
    file.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<layer-properties>\n")
    for step in range(steps):
        red = min(255, int(510 * step / (steps - 1)))
        green = min(255, int(510 * (steps - 1 - step) / (steps - 1)))
        colour = f"#{red:02x}{green:02x}40"
        file.write(f" <properties><frame-color>{colour}</frame-color><fill-color>{colour}</fill-color>"
                   f"<dither-pattern>I0</dither-pattern><visible>true</visible><source>{200 + step}/0</source>"
                   f"<name>{step * 10} to {step * 10 + 10}%</name></properties>\n")
    file.write(" <properties><frame-color>#ffffff</frame-color><fill-color>#ffffff</fill-color>"
               "<dither-pattern>I1</dither-pattern><width>2</width><visible>true</visible><source>250/0</source>"
               "<name>macros</name></properties>\n</layer-properties>\n")
save(picture, os.path.join(report_dir, "congestion.png"), properties)
os.remove(properties)

worst = max(max(row) for row in use)
print(f"routing use per {tile_um:g} um tile: worst {100 * worst:.0f}% of the tracks of one layer")
if not os.path.exists(os.path.join(report_dir, "final.png")):
    sys.exit("no layout picture")
