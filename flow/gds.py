import glob
import os
import re
import sys

import klayout.db as db

design = os.environ.get("DESIGN", "bia_slice")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ.get("BUILD_DIR", os.path.join("build", design))
def_file = os.path.join(build_dir, "final", design + ".def")
gds_file = os.path.join(build_dir, "final", design + ".gds")
empty_allowed = re.compile(r"^fake(ram|regfile)_")

# the technology's LEF and DEF reading options, with the LEF files given by full path, because the
# technology file names them relative to the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lefs

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"top cell is {top.name}, not {design}")

# cell layouts from the kit, in place of the LEF views that the DEF reader drew
sources = {}
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell.cell_index()))

# only the cells of LEF macros: the reader also makes cells for vias, which stay as drawn
masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

missing = []
emptied = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    cell.clear()
    if cell.name in sources:
        library, index = sources[cell.name]
        cell.copy_tree(library.cell(index))
    elif empty_allowed.match(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))

layout.write(gds_file)
print(f"wrote {gds_file}: {len(sources)} library cells known, macros left empty: {', '.join(sorted(emptied))}")
