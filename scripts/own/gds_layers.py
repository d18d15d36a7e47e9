import re
import sys

import klayout.db as db

ABOVE = ["M8", "M9", "V7", "V8"]
STACK = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    print("FIGURE shapes_above_m7 unknown")
    print(f"FAIL {text}")
    sys.exit(1)


def layer_numbers(technology):
    with open(technology) as handle:
        text = handle.read()
    # the map by which the flow turns LEF and DEF layers into GDS layers
    found = re.search(r"<lefdef>.*?<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>.*?</lefdef>", text, re.S)
    if not found or not found.group(1).strip():
        fail(f"{technology} holds no LEF and DEF layer map")
    numbers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        parsed = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parsed:
            fail(f"unreadable layer map entry '{entry}'")
        name = parsed.group(1).split(".")[0]
        numbers.setdefault(name, set()).add(int(parsed.group(2)))
    return numbers


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_layers.py GDS LAYER_PROPERTIES")
    gds, technology = sys.argv[1:]
    numbers = layer_numbers(technology)
    missing = [name for name in STACK + ABOVE if name not in numbers]
    if missing:
        fail(f"the layer map has no {' '.join(missing)}")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} could not be read: {error}")
    tops = list(layout.each_top_cell())
    if not tops:
        fail(f"{gds} has no top cell")

    # every datatype of a layer number counts, not only the drawing purpose
    def shapes(name):
        total = 0
        for info in layout.layer_infos():
            if info.layer not in numbers[name]:
                continue
            index = layout.layer(info)
            for top in tops:
                iterator = layout.cell(top).begin_shapes_rec(index)
                while not iterator.at_end():
                    total += 1
                    iterator.next()
        return total

    # a map that does not fit the file would find nothing anywhere
    if not any(shapes(name) for name in ("M1", "M2")):
        fail(f"no shapes on M1 or M2 in {gds}, so the layer map does not fit it")

    counts = {name: shapes(name) for name in ABOVE}
    total = sum(counts.values())
    for name in ABOVE:
        numbers_text = "/".join(str(number) for number in sorted(numbers[name]))
        print(f"{name} (layer {numbers_text}): {counts[name]} shapes")
    print(f"FIGURE shapes_above_m7 {total}")
    if total:
        print(f"FAIL {total} shapes lie on M8, M9, V7 or V8")
        sys.exit(1)
    print("PASS no shapes on M8, M9, V7 or V8")


main()
