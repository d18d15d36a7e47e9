"""Move every cell of one spare group, or of several given with commas, east by a distance, off
their grid points.

moved_group.py DEF GROUP[,GROUP...] DISTANCE_UM > MOVED.def
"""
import re
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    path, groups, distance = argv[1], argv[2].split(","), float(argv[3])
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    shift = round(distance * units)
    for group in groups:
        pattern = re.compile(r"^(\s*- " + re.escape(group) + r"_\S+ \S+ \+ FIXED \( )(-?\d+)( -?\d+ \))", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", text)
        if not count:
            sys.exit(f"no fixed cell of {group} in {path}")
        print(f"moved {count} cells of {group} by {distance:g} um", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv)
