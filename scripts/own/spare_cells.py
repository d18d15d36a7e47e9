"""Check the spare cells of a placed or final layout.

spare_cells.py [--in-use LIST] DEF LEF [LEF ...]

Every standard cell (fillers, decaps and taps aside) must lie within 20 um of the centre of a
spare group, every group must hold its whole mix, every spare input must sit on a tie cell's
net (the flop and its gate on the scan enable, the clock and the chain where that is their
job), and every spare output must be open, except the flop's chain output and the gate's
clock output. A layout without spare cells fails.

LIST names the spare cells that a metal-only change has put in use, one a line. A listed cell
is held to the opposite rule: it must be a spare gate, no input may be left on a tie or without
a driver, and every output must drive a net.
"""
import math
import re
import sys

REACH_UM = 20.0

# the mix of a group: cell name in the group, cell family
MIX = {
    "nand2_0": "NAND2x", "nand2_1": "NAND2x",
    "nor2_0": "NOR2x", "nor2_1": "NOR2x",
    "inv_0": "INVx", "inv_1": "INVx", "inv_2": "INVx",
    "ao22_0": "AO22x", "ao22_1": "AO22x",
    "oa22_0": "OA22x", "oa22_1": "OA22x",
    "buf_0": "BUFx",
    "flop_0": "SDFHx",
    "gate_0": "ICGx",
    "tielo": "TIELOx",
    "tiehi": "TIEHIx",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PASSING = re.compile(r"^(BUF|INV|HB)\w*x")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise SystemExit("FAIL no cell found in the LEF files")
    return masters


def statements(lines, section):
    """The statements of one DEF section, each joined into one string."""
    inside = False
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise SystemExit(f"FAIL the DEF has no complete {section} section")


def read_def(path):
    lines = open(path).read().splitlines()
    units = None
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise SystemExit("FAIL the DEF gives no distance units")
    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)(.*);$", text)
        if not match:
            raise SystemExit(f"FAIL unread component: {text[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            components[name] = (master, status, x / units, y / units, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    nets = {}
    for text in statements(lines, "NETS"):
        match = re.match(r"^- (\S+)(.*);$", text)
        if not match:
            raise SystemExit(f"FAIL unread net: {text[:80]}")
        name, rest = match.groups()
        rest = rest.split(" + ")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    return components, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs(lef_paths)
        self.components, self.nets = read_def(def_path)
        missing = sorted({m for m, *_ in self.components.values() if m not in self.masters})
        if missing:
            raise SystemExit(f"FAIL cells without LEF: {', '.join(missing[:5])}")
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.masters[self.components[inst][0]]["pins"].get(pin, "INPUT")

    def centre(self, inst):
        master, _, x, y, orient = self.components[inst]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def driver(self, net):
        drivers = [(i, p) for i, p in self.nets.get(net, []) if self.direction(i, p) in ("OUTPUT", "PORT")]
        return drivers[0] if len(drivers) == 1 else None

    def source(self, inst, pin):
        """The driver behind a pin, through buffers and inverters, as (inst, pin, inversions)."""
        inversions = 0
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            found = self.driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN" or not PASSING.match(self.components[inst][0]):
                return inst, pin, inversions
            if self.components[inst][0].startswith("INV"):
                inversions += 1
            pin = "A"
        return None

    def loads(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            return []
        return [(i, p) for i, p in self.nets[net] if (i, p) != (inst, pin)]

    def sinks(self, inst, pin, depth=0):
        """The loads behind an output, through buffers and inverters."""
        found = []
        for load, load_pin in self.loads(inst, pin):
            if load != "PIN" and PASSING.match(self.components[load][0]) and depth < 64:
                output = [p for p, d in self.masters[self.components[load][0]]["pins"].items() if d == "OUTPUT"]
                found += self.sinks(load, output[0], depth + 1)
            else:
                found.append((load, load_pin))
        return found


def read_in_use(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL spares in use: {error}")
    names = [line.split("#")[0].strip() for line in lines]
    names = [name for name in names if name]
    if not names:
        raise SystemExit(f"FAIL spares in use: {path} lists no cell")
    return names


def in_use_faults(layout, inst):
    """What keeps a listed spare from being in use: a tied or undriven input, an open output."""
    faults = []
    master = layout.components[inst][0]
    for pin, direction in layout.masters[master]["pins"].items():
        where = f"{inst}/{pin}"
        if direction == "OUTPUT":
            if not layout.loads(inst, pin):
                faults.append(f"{where} drives nothing")
        elif direction == "INPUT":
            source = layout.source(inst, pin)
            if source is None:
                faults.append(f"{where} has no driver")
            elif source[0] != "PIN" and layout.components[source[0]][0].startswith(("TIELO", "TIEHI")):
                faults.append(f"{where} is still on the tie {source[0]}")
    return faults


def connections(layout, inst):
    master = layout.components[inst][0]
    pins = [p for p, d in layout.masters[master]["pins"].items() if d in ("INPUT", "OUTPUT")]
    return ", ".join(f"{pin} on {layout.net_of.get((inst, pin), 'no net')}" for pin in pins)


def main(argv):
    in_use = None
    if len(argv) > 2 and argv[1] == "--in-use":
        in_use = read_in_use(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        sys.exit(__doc__)
    layout = Layout(argv[1], argv[2:])
    components = layout.components
    failures = []

    # groups by their grid place
    groups = {}
    for name, (master, status, x, y, _) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
    cells = sum(len(group) for group in groups.values())
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {cells}")
    if not groups:
        print("FAIL spare groups: the layout has no spare cells")
        sys.exit(1)

    # mix, placement and fixed status of each group
    incomplete = []
    for key, group in sorted(groups.items()):
        for cell, family in MIX.items():
            inst = group.get(cell)
            if inst is None or not components[inst][0].startswith(family):
                incomplete.append(f"spare_{key[0]}_{key[1]}_{cell} {'missing' if inst is None else components[inst][0]}")
        for cell, inst in group.items():
            if cell not in MIX:
                incomplete.append(f"{inst} is not in the mix")
            elif components[inst][1] != "FIXED":
                incomplete.append(f"{inst} is {components[inst][1]}, not FIXED")
    if incomplete:
        failures.append(f"spare mix: {len(incomplete)} faults, such as {'; '.join(incomplete[:4])}")
    else:
        print(f"PASS spare mix: {len(groups)} groups of {len(MIX)} cells each, all fixed")

    # reach: every standard cell within REACH_UM of a group's centre
    centres = {}
    for key, group in groups.items():
        placed = [layout.centre(inst) for inst in group.values() if components[inst][2] is not None]
        if placed:
            xs, ys = [p[0] for p in placed], [p[1] for p in placed]
            centres[key] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    farthest = (0.0, None)
    beyond = []
    standard = 0
    for name, (master, status, x, y, _) in components.items():
        if layout.masters[master]["class"] not in STANDARD_CLASSES or x is None:
            continue
        standard += 1
        cx, cy = layout.centre(name)
        distance = min(math.hypot(cx - gx, cy - gy) for gx, gy in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > REACH_UM:
            beyond.append(name)
    print(f"FIGURE spare_farthest_um {farthest[0]:.2f}")
    print(f"FIGURE spare_share_pct {100.0 * cells / standard:.2f}")
    if beyond:
        failures.append(f"spare reach: {len(beyond)} of {standard} cells lie beyond {REACH_UM:g} um of a group, "
                        f"the farthest {farthest[1]} at {farthest[0]:.2f} um")
    else:
        print(f"PASS spare reach: {standard} cells within {REACH_UM:g} um of a group, the farthest {farthest[1]} "
              f"at {farthest[0]:.2f} um")

    # inputs on ties, the flop and its gate on their scan and clock nets, outputs open
    listed = set(in_use or [])
    faults = []
    for key, group in sorted(groups.items()):
        prefix = f"spare_{key[0]}_{key[1]}"
        gate, flop = group.get("gate_0"), group.get("flop_0")
        for cell, inst in sorted(group.items()):
            if inst in listed:
                continue
            master = components[inst][0]
            for pin, direction in layout.masters[master]["pins"].items():
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                where = f"{inst}/{pin}"
                if direction == "OUTPUT":
                    loads = layout.loads(inst, pin)
                    if cell in ("tielo", "tiehi"):
                        if not loads:
                            faults.append(f"{where} drives nothing")
                        elif any(i == "PIN" or not SPARE_NAME.match(i) for i, _ in loads):
                            faults.append(f"{where} drives a cell outside the spares")
                    elif cell == "gate_0":
                        if {i for i, _ in layout.sinks(inst, pin)} != {flop}:
                            faults.append(f"{where} does not clock its group's flop alone")
                    elif cell == "flop_0":
                        if not loads or not all(i == "PIN" or components[i][0].startswith(("SDFH", "AND2"))
                                                for i, _ in layout.sinks(inst, pin)):
                            faults.append(f"{where} does not drive the next scan input")
                    elif loads:
                        faults.append(f"{where} is not open")
                    continue
                source = layout.source(inst, pin)
                if source is None:
                    faults.append(f"{where} has no driver")
                    continue
                driver, driver_pin, inversions = source
                driver_master = "PIN" if driver == "PIN" else components[driver][0]
                if pin == "SE":
                    ok = driver == "PIN" and driver_pin == "scan_en" and inversions % 2 == 0
                elif cell == "gate_0" and pin == "CLK":
                    ok = driver == "PIN" and driver_pin == "clk_core" and inversions % 2 == 0
                elif cell == "gate_0" and pin == "ENA":
                    ok = driver_master.startswith("TIELO") and inversions == 0
                elif cell == "flop_0" and pin == "CLK":
                    ok = driver == gate and driver_pin == "GCLK" and inversions % 2 == 0
                elif cell == "flop_0" and pin == "SI":
                    ok = (driver != "PIN" and driver_master.startswith(("SDFH", "AND2"))) or \
                        (driver == "PIN" and driver_pin.startswith("scan_in"))
                else:
                    ok = driver_master.startswith(("TIELO", "TIEHI")) and inversions == 0 and driver.startswith(prefix)
                if not ok:
                    faults.append(f"{where} is driven by {driver_master} {driver}/{driver_pin}")
    inputs = sum(1 for group in groups.values() for inst in group.values()
                 for d in layout.masters[components[inst][0]]["pins"].values() if d == "INPUT")
    print(f"FIGURE spare_inputs {inputs}")
    if faults:
        failures.append(f"spare pins: {len(faults)} faults, such as {'; '.join(faults[:4])}")
    elif in_use is None:
        print(f"PASS spare pins: {inputs} inputs tied or on their scan and clock nets, outputs open apart from the chain and the gated clock")
    else:
        spare_inputs = sum(1 for group in groups.values() for inst in group.values() if inst not in listed
                           for d in layout.masters[components[inst][0]]["pins"].values() if d == "INPUT")
        print(f"PASS spare pins: {spare_inputs} inputs of the cells not in use tied or on their scan and clock nets, "
              f"outputs open apart from the chain and the gated clock")

    # cells in use: listed once, spare gates, and connected
    if in_use is not None:
        kinds = {inst: cell for group in groups.values() for cell, inst in group.items()}
        wrong = []
        for inst in sorted(listed):
            if in_use.count(inst) > 1:
                wrong.append(f"{inst} is listed {in_use.count(inst)} times")
            if inst not in components:
                wrong.append(f"{inst} is not in the layout")
            elif kinds.get(inst) not in MIX:
                wrong.append(f"{inst} is not a spare cell")
            elif kinds[inst] in ("tielo", "tiehi"):
                wrong.append(f"{inst} is a tie cell, not a spare gate")
            else:
                wrong += in_use_faults(layout, inst)
        print(f"FIGURE spares_in_use {len(listed)}")
        if wrong:
            failures.append(f"spares in use: {len(wrong)} faults, such as {'; '.join(wrong[:4])}")
        else:
            for inst in sorted(listed):
                print(f"in use {inst} {components[inst][0]}: {connections(layout, inst)}")
            print(f"PASS spares in use: {len(listed)} listed cells are spares, every input off the ties and every output driving a net")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv)
