"""Print a pin table for the floorplan of a smaller die, made from the pins of an earlier layout:
each pin keeps its edge, layer, size and order, and its place along the edge is scaled from the
earlier band into the new one and snapped to a track of its layer. Pins that the scaling brings
closer than the earlier layout's closest pair on that edge are pushed apart to that pitch.

The bands are the west and east edges from BAND_LOW to 4 um below the top, as the floorplan's
pin regions for ingress and egress, and the core's width on the north edge.

scale_pins.py EARLIER.def WIDTH HEIGHT MARGIN BAND_LOW
"""
import re
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__)
source = sys.argv[1]
width, height, margin, band_low = (float(value) for value in sys.argv[2:])
text = open(source).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
old_width = (int(die.group(3)) - int(die.group(1))) / units
old_height = (int(die.group(4)) - int(die.group(2))) / units

# tracks of each layer across the die, in um
tracks = {}
for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
    tracks.setdefault((layer, axis), (int(start) / units, int(step) / units))

# signal pins: name, layer, centre and size
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"no PINS section in {source}")
pins = []
for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"pin {name}: expected one shape placed facing N")
    layer, x1, y1, x2, y2 = shapes[0]
    x = (int(place.group(1)) + (int(x1) + int(x2)) / 2) / units
    y = (int(place.group(2)) + (int(y1) + int(y2)) / 2) / units
    pins.append((name, layer, x, y, (int(x2) - int(x1)) / units, (int(y2) - int(y1)) / units))


def edge_of(pin):
    name, layer, x, y, pin_width, pin_height = pin
    if x - pin_width / 2 <= 0.0:
        return "west"
    if x + pin_width / 2 >= old_width:
        return "east"
    if y + pin_height / 2 >= old_height:
        return "north"
    sys.exit(f"pin {name} is on no west, east or north edge of {source}")


bands = {
    "west": ((band_low, old_height - 4.0), (band_low, height - 4.0)),
    "east": ((band_low, old_height - 4.0), (band_low, height - 4.0)),
    "north": ((margin, old_width - margin), (margin, width - margin)),
}
table = []
for edge, ((old_low, old_high), (low, high)) in bands.items():
    on_edge = sorted((pin for pin in pins if edge_of(pin) == edge), key=lambda pin: pin[3] if edge != "north" else pin[2])
    if not on_edge:
        continue
    axis = "x" if edge == "north" else "y"
    layers = {pin[1] for pin in on_edge}
    if len(layers) != 1:
        sys.exit(f"{edge} edge has pins on {sorted(layers)}, expected one layer")
    layer = layers.pop()
    # a track across the edge: a y track on the west and east edges, an x track on the north
    start, step = tracks[(layer, "Y" if axis == "y" else "X")]
    along = [pin[3] if axis == "y" else pin[2] for pin in on_edge]
    if along[0] < old_low or along[-1] > old_high:
        sys.exit(f"{edge} pins span {along[0]:.3f} to {along[-1]:.3f} um, outside the earlier band")
    pitch = min((b - a for a, b in zip(along, along[1:])), default=step)
    pitch = max(step, round(pitch / step) * step)
    scale = (high - low) / (old_high - old_low)
    index = [round((low + (value - old_low) * scale - start) / step) for value in along]

    # push apart to the earlier pitch, first eastward or northward, then back from the band's end
    gap = round(pitch / step)
    for i in range(1, len(index)):
        index[i] = max(index[i], index[i - 1] + gap)
    last = int((high - start) // step)
    index[-1] = min(index[-1], last)
    for i in range(len(index) - 2, -1, -1):
        index[i] = min(index[i], index[i + 1] - gap)
    first = int(-(-(low - start) // step))
    if index[0] < first:
        sys.exit(f"{len(on_edge)} pins at a pitch of {pitch:.3f} um do not fit the {edge} band of {high - low:.3f} um")

    for pin, track in zip(on_edge, index):
        name, _, x, y, pin_width, pin_height = pin
        place = start + track * step
        if edge == "west":
            x, y = pin_width / 2, place
        elif edge == "east":
            x, y = width - pin_width / 2, place
        else:
            x, y = place, height - pin_height / 2
        table.append((name, layer, x, y, pin_width, pin_height))
    print(f"{edge}: {len(on_edge)} pins on {layer}, {along[0]:.3f} to {along[-1]:.3f} um scaled by {scale:.4f} "
          f"to {start + index[0] * step:.3f} to {start + index[-1] * step:.3f} um, pitch at least {pitch:.3f} um",
          file=sys.stderr)

for name, layer, x, y, pin_width, pin_height in sorted(table):
    print(f"{name} {layer} {x:.3f} {y:.3f} {pin_width:.3f} {pin_height:.3f}")
