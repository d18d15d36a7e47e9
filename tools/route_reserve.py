"""Count the gcell edges over the router's reserve on given layers, from a global-route log.

route_reserve.py LOG LAYER [LAYER ...]

The router prints a congestion table after each whole global route. The last one in the log is
the final route's. Each layer row ends with the counts of congested horizontal and vertical edges
and their total. The check fails when a named layer has any such edge, and when the table is
missing, a row of it cannot be read, or a named layer has no row.
"""
import re
import sys

HEADING = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion$")
RULE = re.compile(r"^-{20,}$")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")


def last_table(path):
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        raise SystemExit(f"FAIL global-route log unreadable: {error}")
    starts = [number for number, line in enumerate(lines) if HEADING.match(line.strip())]
    if not starts:
        raise SystemExit(f"FAIL no congestion table in {path}")
    body = iter(lines[starts[-1] + 1:])
    if not RULE.match(next(body, "").strip()):
        raise SystemExit(f"FAIL the last congestion table in {path} has no rule under its heading")
    rows = {}
    for line in body:
        if RULE.match(line.strip()):
            break
        match = ROW.match(line.strip())
        if not match:
            raise SystemExit(f"FAIL unread row of the congestion table in {path}: '{line.strip()}'")
        rows[match.group(1)] = int(match.group(7))
    else:
        raise SystemExit(f"FAIL the last congestion table in {path} is cut short")
    total = ROW.match(next(body, "").strip())
    if not total or total.group(1) != "Total":
        raise SystemExit(f"FAIL the last congestion table in {path} has no total row")
    if sum(rows.values()) != int(total.group(7)):
        raise SystemExit(f"FAIL the layer rows of the last congestion table in {path} do not add up to its total")
    return rows


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    rows = last_table(argv[1])
    print("congested edges by layer: " + ", ".join(f"{layer} {count}" for layer, count in rows.items()))
    over = []
    for layer in argv[2:]:
        if layer not in rows:
            raise SystemExit(f"FAIL no row for {layer} in the last congestion table of {argv[1]}")
        print(f"FIGURE reserve_edges_{layer.lower()} {rows[layer]}")
        if rows[layer]:
            over.append(f"{layer} {rows[layer]}")
    if over:
        print(f"FAIL gcell edges over the router's reserve: {', '.join(over)}")
        sys.exit(1)
    print(f"PASS no gcell edge over the router's reserve on {', '.join(argv[2:])}")


if __name__ == "__main__":
    main(sys.argv)
