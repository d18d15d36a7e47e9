"""Write a mode's constraints with some clock periods replaced and nothing else changed.

periods.py SOURCE OUTPUT [CLOCK=PERIOD_PS ...]

Each named clock must be created exactly once in SOURCE by a create_clock line with -name and
-period; its period is replaced and every other line is copied as it stands. The output begins
with a comment that names its source. A clock that is not found, or found twice, stops the script.
"""
import re
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    source, output = argv[1], argv[2]
    periods = {}
    for item in argv[3:]:
        name, _, value = item.partition("=")
        if not name or not re.fullmatch(r"\d+(\.\d+)?", value):
            sys.exit(f"bad clock setting {item!r}, expected CLOCK=PERIOD_PS")
        periods[name] = value
    lines = open(source).read().splitlines(keepends=True)
    replaced = {name: 0 for name in periods}
    pattern = re.compile(r"^(create_clock\s+-name\s+(\S+)\s+-period\s+)(\S+)(\s.*)$", re.S)
    out = []
    for line in lines:
        match = pattern.match(line)
        if match and match.group(2) in periods:
            name = match.group(2)
            replaced[name] += 1
            out.append(match.group(1) + periods[name] + match.group(4))
            print(f"{name}: period {match.group(3)} -> {periods[name]} ps")
        else:
            out.append(line)
    for name, count in replaced.items():
        if count != 1:
            sys.exit(f"clock {name} is created {count} times in {source}, expected once")
    changed = sum(1 for a, b in zip(lines, out) if a != b)
    if changed != sum(1 for name in periods if periods[name] != "") or len(lines) != len(out):
        sys.exit("lines other than the named clocks' periods would change")
    if periods:
        header = f"# made by make from {source}: only the periods of {', '.join(periods)} changed\n"
    else:
        header = f"# made by make from {source}: copied unchanged, no period changed\n"
    with open(output, "w") as handle:
        handle.write(header + "".join(out))
    print(f"wrote {output}: {changed} period(s) changed, {len(lines)} lines")


if __name__ == "__main__":
    main(sys.argv)
