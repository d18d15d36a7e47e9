import os
import sys

import klayout.db as db

if len(sys.argv) != 7:
    sys.exit("usage: stream_gds.py DEF TECH_LEF 'CELL_LEFS' 'CELL_GDS' LYT OUT_GDS")
def_path, tech_lef, cell_lefs, cell_gds, lyt, out_path = sys.argv[1:]

# the platform's layer map and reader settings
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, because the platform's own list counts from the DEF's folder
# and a DEF read from anywhere else loses its vias without an error
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + cell_lefs.split()]
config.read_lef_with_def = False

# cells come from the kit's layouts and stay instances; a macro without a layout stays empty
libraries = []
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# every cell of the DEF is either a kit layout or a known empty macro
known = set()
for library in libraries:
    known.update(cell.name for cell in library.each_cell())
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in known:
        continue
    if not cell.name.startswith("fakeram"):
        if cell.bbox().empty():
            sys.exit(f"gds: cell {cell.name} has no layout")
        continue
    empty.append(cell.name)

# nothing above M7
removed = {"M8": (80, 0), "M9": (90, 0), "V7": (75, 0), "V8": (85, 0)}
faults = 0
for name, (number, datatype) in removed.items():
    for info in layout.layer_infos():
        if info.layer != number:
            continue
        shapes = 0
        for cell in layout.each_cell():
            shapes += cell.shapes(layout.layer(info)).size()
        if shapes:
            print(f"gds: {shapes} shapes on {name} ({info})")
            faults += 1
if faults:
    sys.exit("gds: shapes above M7")

layout.write(out_path)
print(f"gds: {out_path}, top cell {top.name}, {len(list(layout.each_cell()))} cells, "
      f"empty macros {' '.join(sorted(empty)) or 'none'}")
