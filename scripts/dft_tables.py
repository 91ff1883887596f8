#!/usr/bin/env python3
"""Herbarium-DQP integration and test tables"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "scripts/dft_tables.py"

# Kit cells end in their threshold flavour, and anything else is a macro
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E]\d?|CI|SE|SI|CLK|ENA|SETN|RESETN|clk|ce_in|we_in|addr_in|wd_in)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

# Bit k of the register file's read data carries bit k of BIST_DONE and
# BIST_FAIL. Every fail flop also reaches STATUS bit 3, which ORs them.
READ_REGISTER = re.compile(r"^u_regs\.ack_rdata\[(\d+)\]")
DONE_FLOP = ".bist_done"
FAIL_FLOP = ".bist_fail"
STATUS_FAILED_BIT = 3

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_HEADER = "chain length lockups first last"
SCAN_ROW = re.compile(r"^(\d+) (\d+) (\d+) (\S+) (\S+)$")

WIDEST = 140

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


def say(text):
    print(f"dft_tables: {text}", flush=True)


def read_text(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    return path.read_text(errors="replace")


def plain(name):
    return name.replace("\\", "")


def literal(name):
    return f"``{name}``"


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def span(low, high, dbu):
    if low == high:
        return microns(low, dbu)
    return f"{microns(low, dbu)} to {microns(high, dbu)}"


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)
                       if not match.group().startswith(("//", "/*"))]
        self.index = 0
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse()

    def where(self):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path}: ends inside a statement")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise InputError(f"{self.where()}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            raise InputError(f"{self.where()}: expected a name, found '{token}'")
        return plain(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise InputError(f"{self.where()}: expected a number, found '{token}'")
        return int(token)

    def expression(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of nets."""
        token = self.peek()
        if token == "{":
            self.take()
            nets = self.expression()
            while self.peek() == ",":
                self.take()
                nets += self.expression()
            self.take("}")
            return nets
        if "'" in token:
            self.take()
            return [None]
        net = self.name()
        if self.peek() == "[":
            self.take()
            net += f"[{self.number()}]"
            self.take("]")
        return [net]

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            else:
                self.instance()
        self.take("endmodule")
        if self.index != len(self.tokens):
            raise InputError(f"{self.where()}: more than one module, where a flat netlist is expected")

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.name()
            if kind != "wire":
                for bit in ([name] if bits is None else [f"{name}[{k}]" for k in bits]):
                    self.ports[bit] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self):
        master = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
            if pin in OUTPUT_PINS:
                output = True
            elif INPUT_PINS.match(pin):
                output = False
            else:
                raise InputError(f"{self.where()}: pin {pin} of {master} has no known direction")
            pins[pin] = nets
            for bit, net in enumerate(pins[pin]):
                if net is None:
                    continue
                if output:
                    if net in self.driver:
                        raise InputError(f"{self.where()}: net {net} has two drivers")
                    self.driver[net] = (name, pin, bit)
                else:
                    self.loads[net].append((name, pin, bit))
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise InputError(f"{self.where()}: instance {name} appears twice")
        self.cells[name] = (master, pins)

    def master(self, cell):
        return self.cells[cell][0]

    def net(self, cell, pin):
        nets = self.cells[cell][1].get(pin)
        return nets[0] if nets else None


def kind_of(master):
    if not KIT_CELL.search(master):
        return "macro"
    for prefix, kind in (("SDF", "scan"), ("DFF", "flop"), ("DLL", "latch"), ("DHL", "latch"),
                         ("ICG", "gate")):
        if master.startswith(prefix):
            return kind
    return "logic"


def clock_root(netlist, net, cache):
    """Follow a clock net back through buffers and clock gates to its port."""
    seen = []
    while net is not None and net not in cache:
        seen.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        if net not in netlist.driver:
            raise InputError(f"clock net {net} has no driver")
        cell, pin, _ = netlist.driver[net]
        master = netlist.master(cell)
        if kind_of(master) == "gate" and pin == "GCLK":
            net = netlist.net(cell, "CLK")
        elif PASS_THROUGH.match(master) and pin == "Y":
            net = netlist.net(cell, "A")
        else:
            raise InputError(f"clock net {seen[0]} passes through {cell} ({master}), which is no"
                             " buffer or clock gate")
        if len(seen) > 200:
            raise InputError(f"clock net {seen[0]} loops")
    root = cache.get(net)
    if root is None:
        raise InputError(f"clock net {seen[0] if seen else net} reaches no port")
    for item in seen:
        cache[item] = root
    return root


# DEF

SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS",
           "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"}
SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}


PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


def transform(x, y, orientation):
    xx, xy, yx, yy = PIN_TURNS[orientation]
    return xx * x + xy * y, yx * x + yy * y


def read_def(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    layout = {"rows": [], "macros": {}, "pins": {}, "components": 0}
    section, statement, first = None, [], 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    break
                if keyword in SKIPPED or keyword in ("COMPONENTS", "PINS"):
                    section = keyword
                elif keyword in SINGLE and words[-1] == ";":
                    single_statement(layout, words, f"{path}:{number}")
                else:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if words == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{first}: statement without ';'")
                section = None
                continue
            if section in SKIPPED:
                continue
            if not statement:
                first = number
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            statement += words
            if words[-1] == ";":
                where = f"{path}:{first}"
                if section == "COMPONENTS":
                    component(layout, statement, where)
                else:
                    pin(layout, statement, where)
                statement = []
        else:
            raise InputError(f"{path}: no END DESIGN")
    for key in ("dbu", "die"):
        if key not in layout:
            raise InputError(f"{path}: no {key.upper()} statement")
    if not layout["rows"]:
        raise InputError(f"{path}: no rows, so the core is unknown")
    return layout


def integers(words, where):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise InputError(f"{where}: expected numbers, found {' '.join(words)}")


def single_statement(layout, words, where):
    if words[0] == "UNITS":
        layout["dbu"] = integers(words[3:4], where)[0]
    elif words[0] == "DIEAREA":
        if len(words) != 10 or words[1] != "(" or words[4:6] != [")", "("] or words[8] != ")":
            raise InputError(f"{where}: DIEAREA is not a rectangle")
        layout["die"] = tuple(integers(words[2:4] + words[6:8], where))
    elif words[0] == "ROW":
        x, y, count, step = integers([words[3], words[4], words[7], words[11]], where)
        layout["rows"].append((x, y, count, step))


def component(layout, words, where):
    layout["components"] += 1
    name, master = plain(words[1]), words[2]
    if KIT_CELL.search(master):
        return
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{where}: cannot read the place of {name}")
            x, y = integers(words[index + 2:index + 4], where)
            layout["macros"][name] = {"master": master, "at": (x, y), "orient": words[index + 5]}
            return
    raise InputError(f"{where}: macro {name} is not placed")


def pin(layout, words, where):
    name = plain(words[1])
    data = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports, current = [], None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("NET", "DIRECTION", "USE"):
            data[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            current = {"shapes": [], "at": None, "orient": None}
            ports.append(current)
            index += 1
        elif word == "LAYER":
            if current is None:
                current = {"shapes": [], "at": None, "orient": None}
                ports.append(current)
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3:index + 5] != [")", "("] or words[index + 7] != ")":
                raise InputError(f"{where}: cannot read a shape of pin {name}")
            box = integers(words[index + 1:index + 3] + words[index + 5:index + 7], where)
            current["shapes"].append((layer, box))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if current is None or words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{where}: cannot read the place of pin {name}")
            current["at"] = tuple(integers(words[index + 2:index + 4], where))
            current["orient"] = words[index + 5]
            if current["orient"] not in PIN_TURNS:
                raise InputError(f"{where}: pin {name} has orientation {current['orient']}")
            index += 6
        else:
            index += 1
    for port in ports:
        if port["at"] is None:
            raise InputError(f"{where}: pin {name} is not placed")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [transform(x, y, port["orient"]) for x, y in ((x1, y1), (x2, y2))]
            xs = [port["at"][0] + x for x, _ in corners]
            ys = [port["at"][1] + y for _, y in corners]
            data["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not data["shapes"]:
        raise InputError(f"{where}: pin {name} has no shape")
    layout["pins"][name] = data


def core_of(layout):
    rows = layout["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    if not steps:
        raise InputError("one row only, so the row height is unknown")
    height = min(steps)
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + height)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def read_liberty(path):
    """Parse a Liberty file into nested groups: (kind, arguments, attributes, groups)."""
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    index = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                values.append(unquote(tokens[index]))
            index += 1
        index += 1
        return values

    def group(kind, args):
        nonlocal index
        attributes, groups = {}, []
        while tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                index += 1
                value = []
                while tokens[index] not in (";", "}"):
                    value.append(unquote(tokens[index]))
                    index += 1
                if tokens[index] == ";":
                    index += 1
                attributes[name] = " ".join(value)
            elif tokens[index] == "(":
                values = arguments()
                if tokens[index] == "{":
                    index += 1
                    groups.append(group(name, values))
                    index += 1
                else:
                    if tokens[index] == ";":
                        index += 1
                    attributes.setdefault(name, values)
            else:
                raise InputError(f"{path}: cannot read Liberty near '{name} {tokens[index]}'")
        return (kind, args, attributes, groups)

    try:
        if tokens[0] != "library":
            raise InputError(f"{path}: does not begin with a library group")
        index = 1
        args = arguments()
        if tokens[index] != "{":
            raise InputError(f"{path}: library has no body")
        index += 1
        return group("library", args)
    except IndexError:
        raise InputError(f"{path}: ends inside a group")


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise InputError(f"{where}: not a list of numbers: {text[:40]}")


def interpolate(index, values, point, where):
    if len(index) != len(values) or not index:
        raise InputError(f"{where}: table index and values differ in length")
    if point < index[0] or point > index[-1]:
        raise InputError(f"{where}: {point} lies outside the table's {index[0]} to {index[-1]}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= point <= high:
            return first + (second - first) * (point - low) / (high - low)
    return values[0]


def clock_figures(path, transition):
    library = read_liberty(path)
    _, args, attributes, groups = library
    corner = args[0].rsplit("_", 1)[-1] if args else path.stem
    templates = {}
    for kind, names, fields, _ in groups:
        if kind == "lu_table_template" and "index_1" in fields:
            templates[names[0]] = numbers(fields["index_1"][0], f"{path} template {names[0]}")
    cells = [item for item in groups if item[0] == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, one expected")
    rows = []
    for kind, names, fields, timings in cells[0][3]:
        if kind != "pin" or fields.get("clock") != "true":
            continue
        where = f"{path} pin {names[0]}"
        figures = {}
        for timing_kind, _, timing_fields, tables in timings:
            if timing_kind != "timing":
                continue
            timing_type = timing_fields.get("timing_type")
            for table_kind, template, table_fields, _ in tables:
                values = numbers(" ".join(table_fields.get("values", [])), where)
                if timing_type in ("min_clock_tree_path", "max_clock_tree_path") and table_kind == "cell_rise":
                    if template[0] not in templates:
                        raise InputError(f"{where}: no template {template[0]}")
                    figures[timing_type] = interpolate(templates[template[0]], values, transition, where)
                elif timing_type == "minimum_period" and table_kind == "rise_constraint":
                    figures["period"] = values[0]
        for needed in ("min_clock_tree_path", "max_clock_tree_path", "period"):
            if needed not in figures:
                raise InputError(f"{where}: no {needed.replace('_', ' ')} figure")
        rows.append((corner, attributes.get("nom_voltage", "?"), attributes.get("nom_temperature", "?"),
                     names[0], figures))
    if not rows:
        raise InputError(f"{path}: no clock pin")
    return rows


# Scan report

def read_scan_report(path):
    lines = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[0] != SCAN_HEADER:
        raise InputError(f"{path}: the first line is not '{SCAN_HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        match = SCAN_ROW.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        chain = int(match.group(1))
        if chain in rows:
            raise InputError(f"{path}:{number}: chain {chain} listed twice")
        rows[chain] = {"length": int(match.group(2)), "lockups": int(match.group(3)),
                       "first": match.group(4), "last": match.group(5)}
    if sorted(rows) != list(range(len(rows))):
        missing = sorted(set(range(max(rows) + 1)) - set(rows)) if rows else [0]
        raise InputError(f"{path}: chain {missing[0]} is not listed")
    return rows


# Tables

def table(header, rows):
    """A reStructuredText simple table, or a list table when a simple one grows too wide."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    if sum(widths) + 2 * len(widths) > WIDEST:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            for column, cell in enumerate(row):
                lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
        return "\n".join(lines)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)




def outline_table(layout):
    dbu = layout["dbu"]
    x1, y1, x2, y2 = layout["die"]
    cx1, cy1, cx2, cy2 = core_of(layout)
    rows = [
        ["Die", microns(x2 - x1, dbu), microns(y2 - y1, dbu), f"{(x2 - x1) * (y2 - y1) / dbu / dbu:,.1f}",
         f"({microns(x1, dbu)}, {microns(y1, dbu)})"],
        ["Core", microns(cx2 - cx1, dbu), microns(cy2 - cy1, dbu),
         f"{(cx2 - cx1) * (cy2 - cy1) / dbu / dbu:,.1f}", f"({microns(cx1, dbu)}, {microns(cy1, dbu)})"],
    ]
    margins = (f"Margins from the core to the die edge: west {microns(cx1 - x1, dbu)}, south"
               f" {microns(cy1 - y1, dbu)}, east {microns(x2 - cx2, dbu)} and north"
               f" {microns(y2 - cy2, dbu)} um.")
    return table(["Outline", "Width (um)", "Height (um)", "Area (um2)", "Lower left (um)"], rows) + \
        "\n\n" + margins


def edge_of(layout, box, name):
    x1, y1, x2, y2 = layout["die"]
    edges = [edge for edge, touches in (("west", box[0] <= x1), ("east", box[2] >= x2),
                                        ("south", box[1] <= y1), ("north", box[3] >= y2)) if touches]
    if len(edges) != 1:
        raise InputError(f"pin {name} touches {len(edges)} die edges")
    return edges[0]


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_tables(layout, netlist):
    dbu = layout["dbu"]
    signal = {name: data for name, data in layout["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    ports = set(netlist.ports)
    missing = sorted(ports - set(signal))
    if missing:
        raise InputError(f"port {missing[0]} of the netlist has no pin in the DEF")
    extra = sorted(set(signal) - ports)
    if extra:
        raise InputError(f"pin {extra[0]} of the DEF is no port of the netlist")
    order = ["west", "east", "south", "north"]
    by_edge = defaultdict(lambda: defaultdict(int))
    groups = {}
    for name, data in signal.items():
        layer, box = data["shapes"][0]
        edge = edge_of(layout, box, name)
        group = group_of(name)
        by_edge[(edge, layer)][group] += 1
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        entry = groups.setdefault(group, {"edge": edge, "layers": set(), "count": 0, "low": along,
                                          "high": along, "direction": netlist.ports[name]})
        if entry["edge"] != edge:
            raise InputError(f"port group {group} lies on both the {entry['edge']} and the {edge} edge")
        entry["layers"].add(layer)
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    rows = []
    for edge, layer in sorted(by_edge, key=lambda key: (order.index(key[0]), key[1])):
        members = by_edge[(edge, layer)]
        listed = ", ".join(f"{literal(group)} ({members[group]})" for group in sorted(members))
        rows.append([edge.capitalize(), layer, sum(members.values()), listed])
    rows.append(["All", "", sum(row[2] for row in rows), ""])
    by_layer = table(["Edge", "Layer", "Pins", "Port groups (pins)"], rows)
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (order.index(item[1]["edge"]), item[1]["low"])):
        rows.append([literal(group), entry["direction"], entry["edge"].capitalize(),
                     " ".join(sorted(entry["layers"])), entry["count"],
                     span(entry["low"], entry["high"], dbu)])
    spans = table(["Port group", "Direction", "Edge", "Layers", "Pins", "Centres along the edge (um)"], rows)
    return by_layer, spans, len(signal)


def supply_table(layout):
    dbu = layout["dbu"]
    rows = []
    for name, data in sorted(layout["pins"].items()):
        if data["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in data["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            widths = {(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes}
            centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
            pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
            low = min(box[1] if vertical else box[0] for box in boxes)
            high = max(box[3] if vertical else box[2] for box in boxes)
            rows.append([literal(name), data["use"].lower(), layer, "vertical" if vertical else "horizontal",
                         len(boxes), ", ".join(microns(width, dbu) for width in sorted(widths)),
                         ", ".join(microns(pitch, dbu) for pitch in sorted(pitches)) or "-",
                         span(centres[0], centres[-1], dbu), span(low, high, dbu)])
    if not rows:
        raise InputError("the DEF has no supply pins")
    return table(["Net", "Use", "Layer", "Straps run", "Straps", "Width (um)", "Pitch (um)",
                  "Centres (um)", "Extent along the strap (um)"], rows)


def macro_table(layout, netlist):
    dbu = layout["dbu"]
    macros = {name: cell for name, cell in netlist.cells.items() if kind_of(cell[0]) == "macro"}
    if not macros:
        raise InputError("the netlist has no macro")
    for name in sorted(set(macros) | set(layout["macros"])):
        if name not in layout["macros"]:
            raise InputError(f"macro {name} of the netlist is not in the DEF")
        if name not in macros:
            raise InputError(f"macro {name} of the DEF is not in the netlist")
    flops = {}
    for name, (master, _) in netlist.cells.items():
        if kind_of(master) in ("scan", "flop"):
            flops[name] = master
    rows, bits = [], {}
    for name, (master, pins) in sorted(macros.items()):
        wrapper = name.rsplit(".", 1)[0]
        for pin_name in ("addr_in", "rd_out"):
            if pin_name not in pins:
                raise InputError(f"macro {name} ({master}) has no {pin_name} pin")
        words, width = 2 ** len(pins["addr_in"]), len(pins["rd_out"])
        size = re.search(r"(\d+)x(\d+)$", master)
        if size and (int(size.group(1)), int(size.group(2))) != (words, width):
            raise InputError(f"macro {name}: {words} words of {width} bits in the netlist, but {master}")
        done = read_bits(netlist, flops, wrapper + DONE_FLOP)
        fail = read_bits(netlist, flops, wrapper + FAIL_FLOP)
        if len(done) != 1:
            raise InputError(f"the done flop of {wrapper} reaches read data bits {sorted(done)}, one expected")
        bit = done.pop()
        if bit not in fail or fail - {bit, STATUS_FAILED_BIT}:
            raise InputError(f"the fail flop of {wrapper} reaches read data bits {sorted(fail)},"
                             f" not its done bit {bit}")
        if bit in bits:
            raise InputError(f"macros {bits[bit]} and {name} both report on bit {bit}")
        bits[bit] = name
        place = layout["macros"][name]
        orientation = f"{place['orient']} ({ORIENTATIONS.get(place['orient'], '?')})"
        rows.append([bit, literal(wrapper), literal(name), literal(master), words, width,
                     microns(place["at"][0], dbu), microns(place["at"][1], dbu), orientation])
    if sorted(bits) != list(range(len(bits))):
        raise InputError(f"the macros report on bits {sorted(bits)}, not 0 to {len(bits) - 1}")
    rows.sort(key=lambda row: row[0])
    return table(["Bit", "Wrapper", "Macro", "Master", "Words", "Bits", "x (um)", "y (um)", "Orientation"],
                 rows), len(rows)


def read_bits(netlist, flops, prefix):
    """Bits of the read data register that a wrapper's flop reaches through logic."""
    found = [name for name in flops if name.startswith(prefix + "$") or name == prefix]
    if len(found) != 1:
        raise InputError(f"{len(found)} flops named {prefix}, one expected")
    start = netlist.net(found[0], "QN") or netlist.net(found[0], "Q")
    if start is None:
        raise InputError(f"flop {found[0]} drives nothing")
    bits, stack, seen = set(), [start], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin, _ in netlist.loads.get(net, []):
            master = netlist.master(cell)
            kind = kind_of(master)
            if kind == "logic":
                for output, nets in netlist.cells[cell][1].items():
                    if output in OUTPUT_PINS:
                        stack += [item for item in nets if item is not None]
            elif kind in ("scan", "flop") and pin == "D":
                match = READ_REGISTER.match(cell)
                if match:
                    bits.add(int(match.group(1)))
    return bits


def trace_chains(netlist, report):
    inputs = [port for port, kind in netlist.ports.items() if kind == "input" and port.startswith(SCAN_IN + "[")]
    if len(inputs) != len(report):
        raise InputError(f"the netlist has {len(inputs)} scan inputs, the scan report {len(report)} chains")
    cache = {}
    chains, visited = [], set()
    for chain in range(len(report)):
        start = f"{SCAN_IN}[{chain}]"
        if netlist.ports.get(start) != "input":
            raise InputError(f"the netlist has no input port {start}")
        net, cells, inversions, lockups, domains = start, [], 0, [], []
        previous, pending = None, None
        end = None
        while end is None:
            sinks = chain_sinks(netlist, net)
            if len(sinks) != 1:
                raise InputError(f"chain {chain} forks or stops after {len(cells)} cells: {sinks[:4]}")
            cell, pin, parity = sinks[0]
            inversions += parity
            if cell is None:
                end = pin
                break
            if cell in visited:
                raise InputError(f"chain {chain} runs through {cell} twice")
            visited.add(cell)
            kind = kind_of(netlist.master(cell))
            clock = clock_root(netlist, netlist.net(cell, "CLK"), cache)
            if kind == "latch":
                pending = (cell, clock)
                net = netlist.net(cell, "Q")
                continue
            domain = clock
            if domains and domains[-1][0] != domain:
                if pending is None:
                    raise InputError(f"chain {chain} passes from {domains[-1][0]} to {domain} at {cell}"
                                     " without a lockup latch")
            if pending is not None:
                lockups.append((pending[0], pending[1], previous, cell))
                pending = None
            if domains and domains[-1][0] == domain:
                domains[-1][1] += 1
            else:
                domains.append([domain, 1])
            cells.append(cell)
            previous = cell
            inversions += 1
            net = netlist.net(cell, "QN")
            if net is None:
                raise InputError(f"scan cell {cell} of chain {chain} drives nothing")
        if end != f"{SCAN_OUT}[{chain}]":
            raise InputError(f"chain {chain} from {start} ends at {end}")
        expected = report[chain]
        found = {"length": len(cells), "lockups": len(lockups),
                 "first": cells[0] if cells else "-", "last": cells[-1] if cells else "-"}
        for key in ("length", "lockups", "first", "last"):
            if found[key] != expected[key]:
                raise InputError(f"chain {chain}: {key} {found[key]} in the netlist, {expected[key]} in the"
                                 " scan report")
        chains.append({"chain": chain, "in": start, "out": end, "length": len(cells), "domains": domains,
                       "lockups": lockups, "inverts": inversions % 2 == 1})
        say(f"chain {chain:2d}: {start} to {end}, {len(cells)} cells,"
            f" {', '.join(f'{d} {n}' for d, n in domains)}, lockup latches {len(lockups)}")
    return chains, visited


def chain_sinks(netlist, net):
    """Scan inputs, latch inputs and scan outputs that a net reaches through buffers."""
    found, stack, seen = [], [(net, 0)], set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output" and current.startswith(SCAN_OUT):
            found.append((None, current, parity))
        for cell, pin, _ in netlist.loads.get(current, []):
            master = netlist.master(cell)
            kind = kind_of(master)
            if kind == "scan" and pin == "SI":
                found.append((cell, pin, parity))
            elif kind == "latch" and pin == "D":
                found.append((cell, pin, parity))
            elif kind == "logic" and pin == "A" and PASS_THROUGH.match(master):
                output = netlist.net(cell, "Y")
                if output is not None:
                    stack.append((output, parity + bool(INVERTING.match(master))))
    return found


def chain_tables(chains):
    rows = []
    for chain in chains:
        domains = ", ".join(f"{literal(domain)} ({count})" for domain, count in chain["domains"])
        rows.append([chain["chain"], literal(chain["in"]), literal(chain["out"]), chain["length"], domains,
                     len(chain["lockups"]), "yes" if chain["inverts"] else "no"])
    chain_rows = table(["Chain", "Scan in", "Scan out", "Cells", "Clock domains in order (cells)",
                        "Lockup latches", "Inverts"], rows)
    rows = []
    for chain in chains:
        for latch, clock, before, after in chain["lockups"]:
            rows.append([chain["chain"], literal(latch), literal(clock), literal(before), literal(after)])
    if rows:
        latch_rows = table(["Chain", "Latch", "Clock", "After cell", "Before cell"], rows)
    else:
        latch_rows = "No chain has a lockup latch."
    return chain_rows, latch_rows


def unchained_table(netlist, visited):
    rows = []
    for name, (master, _) in sorted(netlist.cells.items()):
        if kind_of(master) in ("scan", "flop") and name not in visited:
            rows.append([literal(name), literal(master)])
    if not rows:
        return "Every flip-flop is in a chain."
    return table(["Flip-flop", "Cell"], rows)


def clock_table(paths, transition):
    rows = []
    for path in paths:
        figures = clock_figures(path, transition)
        say(f"read {path}: {len(figures)} clock pins at corner {figures[0][0]}")
        for corner, voltage, temperature, clock, values in figures:
            rows.append([corner, voltage, temperature, literal(clock),
                         f"{values['min_clock_tree_path']:.1f}", f"{values['max_clock_tree_path']:.1f}",
                         f"{values['period']:.1f}"])
    return table(["Corner", "Supply (V)", "Temperature (C)", "Clock", "Earliest sink (ps)",
                  "Latest sink (ps)", "Minimum period (ps)"], rows) + \
        f"\n\nThe sink delays are of a rising edge with a {transition:g} ps transition at the pin."


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design_def", type=Path, required=True, help="routed DEF")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist")
    parser.add_argument("--scan-report", type=Path, required=True, help="scan report of the stitch stage")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="timing models, one a corner")
    parser.add_argument("--transition", type=float, default=20.0,
                        help="clock transition at the pins for the insertion delays, in ps")
    parser.add_argument("--run", help="the run that made the layout, as the records number it")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    arguments = parser.parse_args()

    try:
        # Check the inputs and name them in every table
        inputs = [arguments.design_def, arguments.netlist, arguments.scan_report] + arguments.liberty
        for path in inputs:
            if not path.is_file():
                raise InputError(f"no file {path}")
        sources = ", ".join(f"{path} (sha256 {digest(path)})" for path in inputs)
        tables = {}

        # Read the scan report and the timing models
        report = read_scan_report(arguments.scan_report)
        say(f"read {arguments.scan_report}: {len(report)} chains")
        tables["clock_insertion.rst"] = clock_table(arguments.liberty, arguments.transition)

        # Read the layout and the netlist
        say(f"reading {arguments.design_def}")
        layout = read_def(arguments.design_def)
        say(f"read {layout['components']} components, {len(layout['macros'])} macros and"
            f" {len(layout['pins'])} pins")
        say(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        say(f"read module {netlist.module}: {len(netlist.cells)} cells, {len(netlist.ports)} port bits")

        # Map the macros to their memory-test bits
        tables["macro_map.rst"], count = macro_table(layout, netlist)
        say(f"mapped {count} macros to their done and fail bits")

        # Trace the chains
        chains, visited = trace_chains(netlist, report)
        tables["scan_chains.rst"], tables["lockup_latches.rst"] = chain_tables(chains)
        tables["unchained_flops.rst"] = unchained_table(netlist, visited)

        # Measure the outline, pins and supplies
        tables["outline.rst"] = outline_table(layout)
        tables["pins_by_edge.rst"], tables["port_groups.rst"], count = pin_tables(layout, netlist)
        say(f"found {count} signal pins, each on one edge")
        tables["supply_pins.rst"] = supply_table(layout)

        # Name the layout that the tables describe
        made_by = f"run {arguments.run}" if arguments.run else "a run that the command line did not name"
        tables["source.rst"] = (f"The generated tables on this page describe the routed layout of {made_by}"
                                f" ({arguments.design_def.name}, sha256 {digest(arguments.design_def)}).")
    except InputError as error:
        say(f"FAIL: {error}")
        return 1
    except (OSError, UnicodeError, IndexError, KeyError, ValueError) as error:
        say(f"FAIL: cannot read the inputs: {error!r}")
        return 1

    # Write the tables only once every one is made
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, body in sorted(tables.items()):
        path = arguments.out / name
        path.write_text(f".. Generated by {SCRIPT} from {sources}. Do not edit.\n\n{body}\n")
        say(f"wrote {path}")
    say(f"wrote {len(tables)} tables into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
