# Hand-off views check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
args = parser.parse_args()

misses = 0


def verdict(ok, name, text):
    global misses
    print(f"check: {'pass' if ok else 'FAIL'} {name}: {text}", flush=True)
    if not ok:
        misses += 1


# Run one check. An exception, a missing file among them, fails it.
def run(name, check):
    try:
        return check()
    except Exception as error:
        verdict(False, name, f"{type(error).__name__}: {error}")
        return None


def view(suffix):
    return f"{args.views}/{args.design}{suffix}"


# die and pin order

def read_die():
    with open(args.def_file) as text:
        units = None
        for line in text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no UNITS and DIEAREA in {args.def_file}")


def read_pin_order():
    pins = {}
    with open(args.pin_order) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("north", "east", "south", "west"):
                raise ValueError(f"{args.pin_order}:{number}: unparsed line {line.strip()!r}")
            pins[fields[0]] = (fields[1], fields[3], float(fields[4]), float(fields[5]))
    if not pins:
        raise ValueError(f"no pins in {args.pin_order}")
    return pins


die = run("die", read_die)
pin_order = run("pin_order", read_pin_order)


# cell masters and their pins, from the kit's LEFs

def read_masters():
    masters = {}
    for path in args.lef:
        name = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    masters[name] = set()
                    continue
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match and name:
                    masters[name].add(match.group(1))
    if not masters:
        raise ValueError("the LEFs name no macro")
    return masters


masters = run("masters", read_masters)


# netlist

def check_netlist():
    path = view(".v")
    ports = {}
    instances = {}
    module = None
    ended = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    cell = re.compile(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as text:
        for line in text:
            if module is None:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            if line.startswith("endmodule"):
                ended = True
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = cell.match(line)
            if match and match.group(1) not in ("wire", "assign", "input", "output"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    verdict(module == args.design and ended, "netlist_read",
            f"{path}: module {module}, {'complete' if ended else 'no endmodule'}, "
            f"{len(ports)} ports, {len(instances)} instances")
    unknown = sorted({master for master in instances.values() if master not in masters})
    verdict(len(instances) > 0 and not unknown, "netlist_masters",
            f"{len(instances)} instances, masters without a LEF: {' '.join(unknown[:5]) or 'none'}")
    signal = set(pin_order)
    verdict(set(ports) == signal, "netlist_ports",
            f"{len(ports)} ports against {len(signal)} in the pin order; "
            f"missing {sorted(signal - set(ports))[:5]}, extra {sorted(set(ports) - signal)[:5]}")
    return ports, instances


netlist = run("netlist_read", check_netlist)


# abstract

def check_lef():
    path = view(".lef")
    with open(path) as text:
        content = text.read()
    match = re.search(rf"^MACRO\s+{re.escape(args.design)}\s*$(.*?)^END\s+{re.escape(args.design)}\s*$",
                      content, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no MACRO {args.design} with its END")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    verdict(abs(width - die_width) < 0.0005 and abs(height - die_height) < 0.0005, "lef_size",
            f"{width} x {height} um, die {die_width:.3f} x {die_height:.3f} um")
    verdict(re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M) is not None, "lef_class", "CLASS BLOCK")

    # pins with their use, first layer and first shape
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin.group(2))
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))
        if not (use and layer and rect):
            raise ValueError(f"{path}: pin {pin.group(1)} has no USE, LAYER or RECT")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins[pin.group(1)] = (use.group(1), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    supplies = {name: use for name, (use, *_) in pins.items() if use in ("POWER", "GROUND")}
    verdict(sorted(supplies.values()) == ["GROUND", "POWER"], "lef_supplies",
            " ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "none")

    signal = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
    missing = sorted(set(pin_order) - set(signal))
    extra = sorted(set(signal) - set(pin_order))
    verdict(not missing and not extra, "lef_pins",
            f"{len(signal)} signal pins against {len(pin_order)} in the pin order; "
            f"missing {missing[:5]}, extra {extra[:5]}")

    # Hold each pin to its layer, centre and edge in the pin order.
    moved = []
    for name, (edge, layer, x, y) in pin_order.items():
        if name not in signal:
            continue
        _, lef_layer, lef_x, lef_y = signal[name]
        edge_distance = {"south": lef_y - die[1], "north": die[3] - lef_y,
                         "west": lef_x - die[0], "east": die[2] - lef_x}[edge]
        if lef_layer != layer or abs(lef_x - x) > 0.001 or abs(lef_y - y) > 0.001 or edge_distance > 0.1:
            moved.append(f"{name} {lef_layer} ({lef_x:.3f}, {lef_y:.3f})")
    verdict(not moved, "lef_pin_places",
            f"{len(signal) - len(moved)} pins at their layer, centre and edge; off: {moved[:5]}")


run("lef_read", check_lef)


# constraints by mode

def sdc_objects(text, command):
    objects = []
    for match in re.finditer(rf"\[{command}\s+(?:\{{([^}}]*)\}}|(\S+?))\]", text):
        objects.extend((match.group(1) or match.group(2)).split())
    return objects


def check_sdc(mode):
    path = view(f"_{mode}.sdc")
    with open(path) as text:
        content = text.read().replace("\\\n", " ")
    clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", content, re.M)
    cases = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", content, re.M))
    expected = {"func": "0", "shift": "1"}.get(mode)
    verdict(len(clocks) > 0 and cases.get("scan_en") == expected, f"sdc_{mode}_read",
            f"{path}: clocks {' '.join(clocks) or 'none'}, scan_en held at {cases.get('scan_en')} "
            f"({expected} expected)")

    # Leaf pins only: every pin an existing instance's pin, every cell an
    # instance, every port a port, and no net or hierarchical object.
    ports, instances = netlist
    bad = []
    for name in set(sdc_objects(content, "get_ports")):
        if name not in ports:
            bad.append(f"port {name}")
    for name in set(sdc_objects(content, "get_pins")):
        parts = re.split(r"(?<!\\)/", name)
        instance = "/".join(parts[:-1]).replace("\\/", "/")
        if instance not in instances or parts[-1] not in masters.get(instances[instance], ()):
            bad.append(f"pin {name}")
    for name in set(sdc_objects(content, "get_cells")):
        if name.replace("\\/", "/") not in instances:
            bad.append(f"cell {name}")
    for command in ("get_nets", "get_designs"):
        bad.extend(f"{command} {name}" for name in set(sdc_objects(content, command)))
    pins = len(set(sdc_objects(content, "get_pins")))
    verdict(not bad, f"sdc_{mode}_names", f"{pins} leaf pins; not a port or leaf pin: {bad[:5] or 'none'}")


if netlist and masters:
    for mode in args.modes:
        run(f"sdc_{mode}_read", lambda: check_sdc(mode))
else:
    for mode in args.modes:
        verdict(False, f"sdc_{mode}_names", "not checked, since the netlist or the LEFs did not read")


# Liberty by corner

def parse_liberty(path):
    with open(path) as text:
        content = text.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S).replace("\\\n", " ")
    token = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))",
                       re.S)
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(content, position)
        if not match:
            if content[position:].strip():
                raise ValueError(f"{path}: unparsed text at {content[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip('"')
        elif match.group(5):
            stack[-1]["attributes"][match.group(5)] = match.group(6)
        else:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise ValueError(f"{path}: not one closed library group")
    return root["groups"][0]


def pin_groups(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        elif child["type"] == "bus":
            yield from pin_groups(child)


# The arcs of one corner's model, keyed by pin, related pin, type, early or
# late group and table, with the table's first value in ps.
def liberty_arcs(corner):
    path = view(f"_{corner}.lib")
    library = parse_liberty(path)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == args.design]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {args.design}")
    unit = library["attributes"].get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"{path}: time unit {unit!r}")
    arcs = {}
    pins = set()
    for pin in pin_groups(cells[0]):
        pins.add(pin["name"])
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            early = "sdf_cond" in timing["attributes"]
            for table in timing["groups"]:
                values = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table["attributes"].get("values", ""))
                if values:
                    key = (pin["name"], timing["attributes"].get("related_pin", ""), kind, early, table["type"])
                    arcs[key] = float(values[0]) * scale
    voltage = float(library["attributes"].get("nom_voltage", "nan"))
    signal = set(pin_order)
    verdict(pins == signal, f"lib_{corner}_read",
            f"{path}: {len(arcs)} tables, {len(pins)} pins against {len(signal)} in the pin order, "
            f"{voltage} V; missing {sorted(signal - pins)[:5]}, extra {sorted(pins - signal)[:5]}")
    return arcs, voltage


corners = {}
for corner in args.corners:
    result = run(f"lib_{corner}_read", lambda: liberty_arcs(corner))
    if result:
        corners[corner] = result


# Hold the corners, given slow to fast, to falling delays: clock to output,
# clock insertion, and setup plus the clock's insertion, which is the data
# path's own share. A setup alone can rise towards FF where it is negative.
def check_corner_order():
    if len(corners) != len(args.corners):
        raise ValueError("a corner's Liberty did not read")
    order = args.corners
    voltages = [corners[corner][1] for corner in order]
    verdict(all(low < high for low, high in zip(voltages, voltages[1:])), "lib_voltages",
            " < ".join(f"{corner} {voltage} V" for corner, voltage in zip(order, voltages)))
    slowest = corners[order[0]][0]
    for kind, label in (("rising_edge", "clock_to_output"), ("max_clock_tree_path", "insertion"),
                        ("setup_rising", "setup")):
        keys = [key for key in slowest if key[2] == kind and key[4] in
                ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
        unordered = []
        example = None
        for key in keys:
            values = []
            for corner in order:
                arcs = corners[corner][0]
                if key not in arcs:
                    raise ValueError(f"{corner} has no arc {key}")
                value = arcs[key]
                if kind == "setup_rising":
                    insertion = (key[1], "", "max_clock_tree_path", False, "cell_rise")
                    if insertion not in arcs:
                        raise ValueError(f"{corner} has no insertion of {key[1]}")
                    value += arcs[insertion]
                values.append(value)
            if not all(slow > fast for slow, fast in zip(values, values[1:])):
                unordered.append(f"{key[0]} {key[4]} " + "/".join(f"{value:.1f}" for value in values))
            if example is None:
                source = f" from {key[1]}" if key[1] else ""
                example = f"{key[0]}{source} {key[4]}: " + ", ".join(
                    f"{corner} {value:.1f}" for corner, value in zip(order, values)) + " ps"
        verdict(len(keys) > 0 and not unordered, f"lib_order_{label}",
                f"{len(keys) - len(unordered)} of {len(keys)} arcs fall from {order[0]} to {order[-1]}"
                f" (e.g. {example}); out of order: {unordered[:3] or 'none'}")


run("lib_order", check_corner_order)


# SPEF by corner

def check_spef(corner):
    path = view(f"_{corner}.spef")
    design = None
    nets = 0
    ends = 0
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif design is None and line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    verdict(design == args.design and nets > 0 and nets == ends, f"spef_{corner}",
            f"{path}: design {design}, {nets} nets, {ends} closed")


for corner in args.corners:
    run(f"spef_{corner}", lambda: check_spef(corner))


# layout

def check_gds():
    import klayout.db as db

    path = view(".gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.design], "gds_top", f"{path}: top cells {' '.join(tops)}")
    box = layout.cell(args.design).dbbox()
    edges = (box.left, box.bottom, box.right, box.top)
    verdict(all(abs(value - edge) < 0.001 for value, edge in zip(edges, die)), "gds_box",
            "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, the die's outline".format(*edges))


run("gds_top", check_gds)

if misses:
    print(f"check: {misses} failed")
    sys.exit(1)
print("check: all passed")
