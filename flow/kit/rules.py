# Late kit update rules

import argparse
import gzip
import re
from decimal import Decimal
from pathlib import Path

# capacitance shares by layer
CAPACITANCE_SHARE = {
    "M1": Decimal("1.10"), "M2": Decimal("1.10"), "M3": Decimal("1.10"),
    "M4": Decimal("1.06"), "M5": Decimal("1.06"), "M6": Decimal("1.06"), "M7": Decimal("1.06"),
}

# The flow's signal and clock wire figures stand for wires on every layer, so
# they take the larger share, which never reads under the layers' own values.
AGGREGATE_SHARE = Decimal("1.10")

# Sign-off and the flow read these Liberty libraries of each Vt and corner.
LIBRARY_RELEASES = (
    ("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
    ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"),
)
SIGNOFF_VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")

DONT_USE_LINE = "    dont_use : true ;"

VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(?P<base>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<suffix>L|R|SL|SRAM)$")

# name patterns that must agree with each function
NAME_OF_KIND = {
    "inverter": re.compile(r"^(INV|CKINV)"),
    "buffer": re.compile(r"^(BUF|HB\d)"),
    "full_adder": re.compile(r"^FA"),
    "majority": re.compile(r"^MAJ"),
    "xor": re.compile(r"^X(N)?OR"),
}

RULES = (
    ("fractional", "fractional-drive inverters and buffers", lambda cell: cell.kind in ("inverter", "buffer") and "p" in cell.drive),
    ("full_adder", "full adders", lambda cell: cell.kind == "full_adder"),
    ("majority", "majority gates", lambda cell: cell.kind == "majority"),
    ("slvt_xor", "SLVT XOR and XNOR gates", lambda cell: cell.kind == "xor" and cell.vt == "SLVT"),
)


class KitError(Exception):
    pass


def folders(description, option, text):
    """The installed platform folder and the copy's, from the command line."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--kit", required=True, help="the installed platform folder")
    parser.add_argument(f"--{option}", required=True, help=text)
    args = parser.parse_args()
    return Path(args.kit).resolve(), Path(getattr(args, option))


def signoff_liberty_names():
    for vt in SIGNOFF_VTS:
        for corner in CORNERS:
            for kind, release in LIBRARY_RELEASES:
                yield f"asap7sc7p5t_{kind}_{vt}_{corner}_nldm_{release}"


def read_lines(path):
    path = Path(path)
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read().split("\n")


def write_lines(path, lines):
    path = Path(path)
    data = "\n".join(lines).encode()
    if path.name.endswith(".gz"):
        with open(path, "wb") as file:
            with gzip.GzipFile(filename="", mode="wb", fileobj=file, mtime=0) as packed:
                packed.write(data)
    else:
        path.write_bytes(data)


def vt_of_file(path):
    match = re.search(r"_(LVT|RVT|SLVT|SRAM)_", Path(path).name)
    return match[1] if match else None


class Cell:
    def __init__(self, name, first, source):
        self.name = name
        self.first = first
        self.last = None
        self.source = source
        self.pins = {}
        self.dont_use = False
        self.kind = None
        match = CELL_NAME.match(name)
        self.drive = match["drive"] if match else ""
        self.vt = VT_OF_SUFFIX[match["suffix"]] if match else None

    def inputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "input")

    def outputs(self):
        return {pin: function for pin, (direction, function) in self.pins.items() if direction == "output"}


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|dont_use)\s*:\s*"?([^";]*?)"?\s*;')


def read_cells(path, lines=None):
    """Cells of a Liberty file, with their line spans, pins and kinds."""
    lines = read_lines(path) if lines is None else lines
    cells, stack, comment = {}, [], False
    for number, line in enumerate(lines):
        if not comment and "{" not in line and "}" not in line and "/*" not in line:
            if len(stack) in (2, 3) and ("direction" in line or "function" in line or "dont_use" in line):
                read_attribute(cells, stack, line)
            continue
        text = line
        if comment:
            if "*/" not in text:
                continue
            text, comment = text.split("*/", 1)[1], False
        text = re.sub(r"/\*.*?\*/", "", text)
        if "/*" in text:
            text, comment = text.split("/*", 1)[0], True
        text = re.sub(r'"[^"]*"', '""', text)
        group = GROUP.match(text)
        opens, closes = text.count("{"), text.count("}")
        if group and opens:
            kind, name = group[1], group[2].strip().strip('"')
            if kind == "cell" and len(stack) == 1:
                if name in cells:
                    raise KitError(f"{path}: cell {name} is defined twice")
                cells[name] = Cell(name, number, path)
            stack.append((kind, name))
            opens -= 1
        elif opens:
            raise KitError(f"{path}:{number + 1}: unread group: {line.strip()}")
        read_attribute(cells, stack, line)
        for _ in range(closes - opens):
            if not stack:
                raise KitError(f"{path}:{number + 1}: a brace closes nothing")
            kind, name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                if line.strip() != "}":
                    raise KitError(f"{path}:{number + 1}: cell {name} ends on a line with more than its brace")
                cells[name].last = number
    if stack:
        raise KitError(f"{path}: groups left open at the end: {stack}")
    for cell in cells.values():
        cell.kind = kind_of(cell)
    return cells


def read_attribute(cells, stack, line):
    attribute = ATTRIBUTE.match(line)
    if not attribute or len(stack) < 2 or stack[1][0] != "cell":
        return
    cell, value = cells[stack[1][1]], attribute[2].strip()
    if len(stack) == 3 and stack[2][0] in ("pin", "bus"):
        direction, function = cell.pins.get(stack[2][1], (None, None))
        if attribute[1] == "direction":
            direction = value
        elif attribute[1] == "function":
            function = value
        cell.pins[stack[2][1]] = (direction, function)
    elif len(stack) == 2 and attribute[1] == "dont_use":
        cell.dont_use = value == "true"


TOKEN = re.compile(r"\s*(?:(\w+)|(\S))")


def parse_function(text):
    """A Liberty function as a tree of ('!', a), ('&', a, b), ('|', a, b), ('^', a, b), names and constants."""
    tokens = [match[1] or match[2] for match in TOKEN.finditer(text) if match[0].strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            tree = alternatives()
            if take() != ")":
                raise KitError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = int(token)
        elif token and re.fullmatch(r"\w+", token):
            tree = token
        else:
            raise KitError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            tree = ("!", tree)
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("!", unary())
        return primary()

    def exclusive():
        tree = unary()
        while peek() == "^":
            take()
            tree = ("^", tree, unary())
        return tree

    def product():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.fullmatch(r"\w+", peek()))):
            if peek() in ("*", "&"):
                take()
            tree = ("&", tree, exclusive())
        return tree

    def alternatives():
        tree = product()
        while peek() in ("+", "|"):
            take()
            tree = ("|", tree, product())
        return tree

    tree = alternatives()
    if position != len(tokens):
        raise KitError(f"cannot read function {text!r}")
    return tree


def truth_table(tree, columns, ones):
    if isinstance(tree, int):
        return ones * tree
    if isinstance(tree, str):
        if tree not in columns:
            raise KeyError(tree)
        return columns[tree]
    if tree[0] == "!":
        return ones ^ truth_table(tree[1], columns, ones)
    left, right = truth_table(tree[1], columns, ones), truth_table(tree[2], columns, ones)
    return left & right if tree[0] == "&" else left | right if tree[0] == "|" else left ^ right


def kind_of(cell):
    """The cell's function, where it is an inverter, buffer, full adder, majority or XOR gate."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if not inputs or not outputs or None in outputs.values():
        return None
    rows = 1 << len(inputs)
    ones = (1 << rows) - 1
    columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
    try:
        tables = [truth_table(parse_function(function), columns, ones) for function in outputs.values()]
    except KeyError:
        return None  # state or internal nodes: a flop, latch or clock gate
    either = [{table, ones ^ table} for table in tables]
    values = [columns[pin] for pin in inputs]
    if len(inputs) == 1 and len(tables) == 1:
        return "buffer" if tables[0] == values[0] else "inverter" if tables[0] == ones ^ values[0] else None
    parity = 0
    for value in values:
        parity ^= value
    if len(inputs) == 3:
        first, second, third = values
        majority = (first & second) | (first & third) | (second & third)
        if len(tables) == 1 and majority in either[0]:
            return "majority"
        if len(tables) == 2 and {frozenset(sides) for sides in either} == {frozenset({majority, ones ^ majority}), frozenset({parity, ones ^ parity})}:
            return "full_adder"
    if len(inputs) >= 2 and len(tables) == 1 and parity in either[0]:
        return "xor"
    return None


def check_names(cells, path):
    """Hold each cell's function to its name, and the name's Vt to the file's."""
    vt = vt_of_file(path)
    for cell in cells.values():
        named = [kind for kind, pattern in NAME_OF_KIND.items() if pattern.match(cell.name)]
        if cell.kind not in named and (cell.kind or named):
            raise KitError(f"{path}: {cell.name} is a {cell.kind or 'cell of no listed function'} by function, "
                           f"but its name says {named[0] if named else 'none of them'}")
        if cell.vt and vt and cell.vt != vt:
            raise KitError(f"{path}: {cell.name} is {cell.vt} by name in a {vt} library")


def rule_of(cell):
    for key, _, applies in RULES:
        if applies(cell):
            return key
    return None


def liberty_files(folder):
    """Every Liberty file below a folder, symbolic links included."""
    return sorted(path for path in Path(folder).rglob("*") if re.search(r"\.lib(\.gz)?$", path.name) and path.is_file())


def banned_cells(kit, report=print):
    """{cell: rule} over the Liberty of every Vt and corner of the installed kit, and {real file: its cells}."""
    banned, read, rules_of_name = {}, {}, {}
    for path in liberty_files(Path(kit) / "lib"):
        real = path.resolve()
        if real in read:
            continue
        cells = read[real] = read_cells(real)
        check_names(cells, real)
        for cell in cells.values():
            rule = rule_of(cell)
            if rules_of_name.setdefault(cell.name, rule) != rule:
                raise KitError(f"{cell.name} falls under {rule} in {real.name} and under {rules_of_name[cell.name]} elsewhere")
            if cell.dont_use:
                raise KitError(f"{real.name}: {cell.name} is already dont_use in the installed kit")
            if rule:
                banned[cell.name] = rule
    report(f"kit: read {len(read)} Liberty files of {kit}")
    return banned, read


def count_report(banned, report=print):
    for key, description, _ in RULES:
        cells = sorted(cell for cell, rule in banned.items() if rule == key)
        report(f"kit: {description}: {len(cells)} cells: {' '.join(cells)}")


def number_text(value):
    """A scaled figure as plain decimal or E notation, exactly."""
    text = f"{value.normalize():E}"
    mantissa, exponent = text.split("E")
    return f"{mantissa}E{int(exponent):+03d}"


def rc_rule_layer(metal):
    return f"M{metal}" if metal <= 9 else "Pad"


SET_RC = re.compile(r"^(set_layer_rc|set_wire_rc)\s+(.*)$")


def set_rc_share(line):
    """The capacitance share of a set_layer_rc or set_wire_rc line, 1 where it changes nothing, None for other lines."""
    match = SET_RC.match(line.strip())
    if not match:
        return None
    words = match[2].split()
    if "-capacitance" not in words:
        return Decimal(1)
    if match[1] == "set_wire_rc":
        return AGGREGATE_SHARE
    if "-layer" in words:
        return CAPACITANCE_SHARE.get(words[words.index("-layer") + 1], Decimal(1))
    raise KitError(f"setRC.tcl: capacitance on no layer: {line}")


def rcx_rows(lines):
    """(line number, layer, kind) of each table row of an OpenRCX rules file."""
    layer = kind = None
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer, kind = rc_rule_layer(int(words[1])), words[2]
        elif words[:1] == ["DIST"]:
            inside = True
        elif words == ["END", "DIST"]:
            inside = False
        elif inside and words:
            if len(words) != 4:
                raise KitError(f"rules line {number + 1} has {len(words)} fields: {line}")
            yield number, layer, kind


def rcx_share(layer, kind):
    """RESOVER tables hold resistance and distances only."""
    return Decimal(1) if kind == "RESOVER" else CAPACITANCE_SHARE.get(layer, Decimal(1))
