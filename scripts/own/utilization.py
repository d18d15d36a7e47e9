"""Print the core utilization of a layout as a figure: the area of its cells and macros over the
core's, fill and decap cells left out. A flop without scan counts at the area of its scan twin,
which the scan swap puts in its place, so that the floorplan's DEF gives the starting figure.

utilization.py NAME LAYOUT.def LEF...
"""
import re
import sys

if len(sys.argv) < 4:
    sys.exit(__doc__)
name, layout, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
spacers = set()
blocks = set()
for lef in lefs:
    text = open(lef).read()
    for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
        if size:
            sizes[macro] = float(size.group(1)) * float(size.group(2))
        if re.search(r"^\s*CLASS CORE SPACER", body, re.M):
            spacers.add(macro)
        if re.search(r"^\s*CLASS BLOCK", body, re.M):
            blocks.add(macro)

text = open(layout).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
core = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
if not units or not core or not components:
    sys.exit(f"FAIL {layout} has no units, rows or components")
units = float(units.group(1))
# the core is the box round the rows, which the floorplan cuts at the macros
row_height = 0.270
x_low = min(int(x) for x, _, _, _ in core) / units
y_low = min(int(y) for _, y, _, _ in core) / units
x_high = max(int(x) + int(count) * int(step) for x, _, count, step in core) / units
y_high = max(int(y) for _, y, _, _ in core) / units + row_height
core_area = (x_high - x_low) * (y_high - y_low)

cells = macros = 0.0
for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
    if master in spacers:
        continue
    twin = re.sub(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$", r"SDFH\1", master)
    if twin not in sizes:
        sys.exit(f"FAIL {master} has no size in the LEF files")
    if master in blocks:
        macros += sizes[twin]
    else:
        cells += sizes[twin]
print(f"{name}: cells {cells:.1f} um2, macros {macros:.1f} um2, core {x_high - x_low:.3f} x {y_high - y_low:.3f} um")
print(f"FIGURE {name}_utilization_pct {100.0 * (cells + macros) / core_area:.1f}")
