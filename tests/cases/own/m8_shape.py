# a copy of a GDS with one box on M8 (layer 80, datatype 0) in its top cell
import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell(next(layout.each_top_cell()))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(target)
print(f"case: a box on M8 in {top.name}")
