"""Compare the mean clock insertion delay of a layout with that of the layout it replaces.

insertion_match.py TOLERANCE_PS NEW_LOG BASE_LOG [NEW_LOG BASE_LOG ...]

Each log is the output of clock_trees.tcl at one corner (FIGURE CLOCK_CORNER_insertion_ps lines).
The pairs are compared figure by figure: every mean insertion in a base log must be in the new
log and within the tolerance. A missing figure or an unreadable log fails.
"""
import re
import sys


def figures(path):
    found = {}
    for line in open(path):
        match = re.match(r"^FIGURE (clk_\w+?_(ss|tt|ff)_insertion_ps) (-?[0-9.]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(3))
    if not found:
        raise SystemExit(f"FAIL no mean insertion figure in {path}")
    return found


def main(argv):
    if len(argv) < 4 or len(argv) % 2:
        sys.exit(__doc__)
    tolerance = float(argv[1])
    worst = 0.0
    failed = []
    for new_path, base_path in zip(argv[2::2], argv[3::2]):
        new, base = figures(new_path), figures(base_path)
        for name, base_value in sorted(base.items()):
            if name not in new:
                raise SystemExit(f"FAIL {name} is in {base_path} and not in {new_path}")
            delta = new[name] - base_value
            worst = max(worst, abs(delta))
            print(f"{name}: {new[name]:.1f} ps against {base_value:.1f} ps, {delta:+.1f} ps")
            if abs(delta) > tolerance:
                failed.append(name)
    print(f"FIGURE insertion_delta_max_ps {worst:.1f}")
    if failed:
        print(f"FAIL mean insertion of {', '.join(failed)} more than {tolerance:g} ps from the layout replaced")
        sys.exit(1)
    print(f"PASS every mean insertion within {tolerance:g} ps of the layout replaced")


if __name__ == "__main__":
    main(sys.argv)
