"""Print the signal pins of a DEF as a table for the floorplan: name, layer, centre x and y, width and
height, in um. Supply pins are left out. A signal pin with other than one shape stops the script.

def_pins.py LAYOUT.def
"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"no PINS section in {sys.argv[1]}")
count = 0
for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"pin {name}: expected one shape placed facing N")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    centre_x = x + (int(x1) + int(x2)) / 2
    centre_y = y + (int(y1) + int(y2)) / 2
    print(f"{name} {layer} {centre_x / units:.3f} {centre_y / units:.3f} "
          f"{(int(x2) - int(x1)) / units:.3f} {(int(y2) - int(y1)) / units:.3f}")
    count += 1
print(f"signal pins: {count}", file=sys.stderr)
