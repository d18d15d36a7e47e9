import gzip
import re
import sys
import tomllib

TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{
    | (?P<close>\})
    | (?P<simple>\w+)\s*:\s*(?P<simple_value>[^;]*);
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
    )""", re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.name = args.strip().strip('"')
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")


def parse(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                fail(f"{path} could not be parsed near line {line}")
            break
        position = match.end()
        if match["open"]:
            group = Group(match["open"], match["open_args"])
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["close"]:
            stack.pop()
            if not stack:
                fail(f"{path} closes more groups than it opens")
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["simple_value"].strip().strip('"')
        else:
            stack[-1].attributes[match["complex"]] = match["complex_args"]
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    return root


# the entry at the least input slew and load, since the corners' tables have indices of their own
def first(table):
    numbers = re.findall(r"-?[\d.]+(?:e-?\d+)?", table.attributes.get("values", ""))
    if not numbers:
        fail(f"a {table.kind} table has no values")
    return float(numbers[0])


def abstract_pins(path):
    text = read_text(path)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        pins[name] = use.group(1) if use else "SIGNAL"
    if not pins:
        fail(f"{path} has no pins")
    return pins


def main():
    if len(sys.argv) < 5:
        fail("usage: check_timing_models.py ABSTRACT CONFIG CORNER:MODEL:KIT_LIBERTY... (slow to fast)")
    abstract, config = sys.argv[1:3]
    corners = [argument.split(":") for argument in sys.argv[3:]]
    if any(len(corner) != 3 for corner in corners):
        fail("each corner is given as NAME:MODEL:KIT_LIBERTY")

    pins = abstract_pins(abstract)
    signal_pins = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    clocks = {name for name, use in pins.items() if use == "CLOCK"}

    # pins that the functional mode leaves without arcs: the scan ports, held by case analysis or
    # read only in shift, and the unread inputs and constant outputs that sign-off allows
    with open(config, "rb") as handle:
        allowed = tomllib.load(handle).get("allow", [])
    quiet = {name for name in signal_pins if name.startswith("scan_")}
    for entry in allowed:
        if entry.get("what") in ("unread_input", "constant_output"):
            quiet.update(entry["names"])

    faults = []
    measured = {}
    for corner, model, kit in corners:
        library = parse(model).each("library")
        if len(library) != 1:
            fail(f"{model} holds {len(library)} libraries")
        library = library[0]
        expected = f"dce_{corner.lower()}"
        if library.name != expected:
            faults.append(f"{model} is library {library.name}, not {expected}")
        kit_library = parse(kit).each("library")[0]
        for key in ("nom_voltage", "nom_temperature"):
            if float(library.attributes.get(key, "nan")) != float(kit_library.attributes.get(key, "nan")):
                faults.append(f"{corner}: {key} {library.attributes.get(key)} differs from the kit's "
                              f"{kit_library.attributes.get(key)}")
        cells = library.each("cell")
        if [cell.name for cell in cells] != ["dce"]:
            fail(f"{model} holds the cells {[cell.name for cell in cells]}, not dce alone")
        cell = cells[0]
        if sorted(pin.name for pin in cell.each("pg_pin")) != ["VDD", "VSS"]:
            faults.append(f"{corner}: supply pins are not VDD and VSS")
        model_pins = {pin.name: pin for pin in cell.each("pin")}
        model_pins.update({pin.name: pin for bus in cell.each("bus") for pin in bus.each("pin")})
        if set(model_pins) != signal_pins:
            missing = sorted(signal_pins - set(model_pins))[:5]
            extra = sorted(set(model_pins) - signal_pins)[:5]
            faults.append(f"{corner}: pins differ from the abstract's, missing {missing}, extra {extra}")

        times = {}
        for name, pin in sorted(model_pins.items()):
            arcs = pin.each("timing")
            kinds = {arc.attributes.get("timing_type") for arc in arcs}
            direction = pin.attributes.get("direction")
            if name in clocks:
                needed = {"minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
            elif name in quiet:
                if arcs:
                    faults.append(f"{corner}: {name} has arcs, though the functional mode leaves it quiet")
                continue
            elif direction == "input":
                needed = {"setup_rising", "hold_rising"}
            else:
                needed = {"rising_edge"}
            if not needed <= kinds:
                faults.append(f"{corner}: {name} lacks {' and '.join(sorted(needed - kinds))}")
                continue
            for arc in arcs:
                kind = arc.attributes["timing_type"]
                if kind == "minimum_period":
                    tables = arc.each("rise_constraint")
                elif kind in ("max_clock_tree_path", "rising_edge"):
                    tables = arc.each("cell_rise") + arc.each("cell_fall")
                else:
                    continue
                for table in tables:
                    key = (name, kind)
                    times[key] = max(times.get(key, float("-inf")), first(table))
        measured[corner] = times
        for clock in sorted(clocks):
            print(f"FIGURE model_{corner.lower()}_{clock}_min_period_ps {times.get((clock, 'minimum_period'), 0):.1f}")
            print(f"FIGURE model_{corner.lower()}_{clock}_tree_ps {times.get((clock, 'max_clock_tree_path'), 0):.1f}")

    # each corner is at least 5% faster than the one before it, on every clock and every output; a
    # model written with two corners loaded carries the slow corner's minimum period
    for (slow, _, _), (fast, _, _) in zip(corners, corners[1:]):
        for key, slow_time in measured[slow].items():
            fast_time = measured[fast].get(key)
            if fast_time is not None and not fast_time < 0.95 * slow_time:
                faults.append(f"{key[1]} of {key[0]} is {fast_time:.1f} ps at {fast}, "
                              f"not 5% below {slow_time:.1f} ps at {slow}")

    for text in faults[:20]:
        print(f"fault: {text}")
    print(f"FIGURE timing_model_faults {len(faults)}")
    if faults:
        fail(f"{len(faults)} faults in the timing models")
    names = ", ".join(corner for corner, _, _ in corners)
    print(f"PASS timing models at {names}: pins as in the abstract, arcs on every used port, each corner 5% faster than the one before")


main()
