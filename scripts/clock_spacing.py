#!/usr/bin/env python3
"""Spacing of edited nets to clock wires."""

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True, help="routed DEF")
parser.add_argument("--lef", action="append", required=True, help="technology LEF with the layers and vias")
parser.add_argument("--edit", required=True, help="file with a line 'net NAME' for each edited net")
parser.add_argument("--out", help="table of the smallest spacing on each layer")
args = parser.parse_args()

NOT_EXAMINED = ("cut layers (via to via), end-of-line, end-to-end, corner, parallel-edge and keep-out rules,"
                " parallel run lengths (a spacing table row gives its largest value), cell pins and"
                " obstructions (not in the DEF), and shapes of one net to each other")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
BUCKET = 2000
SEARCH_LIMIT = 50000


class Unread(Exception):
    pass


def read_lef(paths):
    """Width, spacing and spacing table of each routing layer, and each via's shapes, in microns."""
    layers = {}
    vias = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"#[^\n]*", "", file.read())
        for layer in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            body = layer.group(2)
            if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
            if not width:
                raise Unread(f"{path}: routing layer {layer.group(1)} has no WIDTH")
            table = []
            found = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]*?)((?:\s+WIDTH[\d.\s]+)+);", body, re.M)
            if found:
                lengths = len(found.group(1).split())
                for row in re.findall(r"WIDTH\s+([\d.\s]+)", found.group(2)):
                    values = [float(value) for value in row.split()]
                    if len(values) != lengths + 1:
                        raise Unread(f"{path}: a row of the spacing table of {layer.group(1)} holds {len(values)} values")
                    table.append((values[0], max(values[1:])))
            if not spacing and not table:
                raise Unread(f"{path}: routing layer {layer.group(1)} has neither SPACING nor a spacing table")
            layers[layer.group(1)] = (float(width.group(1)), float(spacing.group(1)) if spacing else None, table)
        for via in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
            shapes = []
            layer = None
            for line in via.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words[:1] == ["POLYGON"]:
                    raise Unread(f"{path}: via {via.group(1)} has a polygon, which this check does not read")
            vias[via.group(1)] = shapes
    if not layers:
        raise Unread(f"no routing layer in {' '.join(paths)}")
    return layers, vias


def section(text, keyword, required=True):
    """Statements of a DEF section, checked against the count in its head."""
    match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
    if not match:
        if required:
            raise Unread(f"{args.design}: no {keyword} section")
        return []
    items = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip()]
    if len(items) != int(match.group(1)) or not all(item.startswith("- ") for item in items):
        raise Unread(f"{args.design}: {keyword} holds {len(items)} entries, its head says {match.group(1)}")
    return items


def design_vias(items, vias):
    """Shapes of the DEF's own vias, fixed or generated from a via rule, in DEF units."""
    for item in items:
        words = item.split()
        name, body = words[1], " ".join(words[2:])
        if "+ POLYGON" in body or "+ PATTERN" in body:
            raise Unread(f"{args.design}: via {name} has a polygon or a cut pattern, which this check does not read")
        shapes = []
        for layer, *corner in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            x1, y1, x2, y2 = (float(value) for value in corner)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if "+ VIARULE" in body:
            def numbers(keyword, count):
                found = re.search(rf"\+ {keyword}((?:\s+-?\d+){{{count}}})", body)
                return [float(value) for value in found.group(1).split()] if found else None
            cut, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
            metals = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if not (cut and spacing and enclosure and metals):
                raise Unread(f"{args.design}: via {name} lacks CUTSIZE, CUTSPACING, ENCLOSURE or LAYERS")
            rows, columns = numbers("ROWCOL", 2) or (1, 1)
            origin = numbers("ORIGIN", 2) or (0, 0)
            offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            for layer, (ex, ey), (ox, oy) in ((metals.group(1), enclosure[0:2], offset[0:2]),
                                              (metals.group(3), enclosure[2:4], offset[2:4])):
                x, y = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        if not shapes:
            raise Unread(f"{args.design}: via {name} has no shape")
        vias[name] = shapes


def net_clauses(item):
    """Name, attributes and wiring clauses of a net statement."""
    match = re.match(r"-\s+(\S+)((?:\s+\([^()]*\))*)", item)
    name, rest = match.group(1), item[match.end():].strip()
    if rest and not rest.startswith("+"):
        raise Unread(f"{args.design}: net {name}: cannot read '{rest[:60]}'")
    attributes = {}
    wires = []
    for clause in re.split(r"(?:^|\s)\+\s", rest)[1:]:
        words = clause.split()
        if words and words[0] in WIRING:
            wires.append(words[1:])
        elif words:
            attributes.setdefault(words[0], words[1:])
    return name, attributes, wires


def orient(rect, orientation):
    turn = ORIENTATIONS[orientation]
    (a, b), (c, d) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def net_shapes(name, wires, rule, widths, rules, vias):
    """Metal rectangles of a net's wiring, each with the rule that sets its width and spacing."""
    shapes = []
    for block in wires:
        for statement in re.split(r"\bNEW\b", " ".join(block)):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            index = 1
            governing = rule
            if words[index:index + 1] == ["TAPER"]:
                governing, index = None, index + 1
            elif words[index:index + 1] == ["TAPERRULE"]:
                governing, index = words[index + 1], index + 2
            if words[index:index + 1] == ["STYLE"]:
                raise Unread(f"net {name}: STYLE wiring, which this check does not read")

            def width(metal):
                if governing is None:
                    return widths[metal]
                if metal not in rules.get(governing, {}):
                    raise Unread(f"net {name}: rule {governing} gives no width on {metal}")
                return rules[governing][metal][0]

            point = None
            virtual = False
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    index = end + 1
                    if point is None and "*" in values[:2]:
                        raise Unread(f"net {name}: '*' without a point before it in '{statement.strip()}'")
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    if layer not in widths:
                        raise Unread(f"net {name}: {layer} is no routing layer of the LEF")
                    wide = width(layer)
                    extension = float(values[2]) if len(values) > 2 else wide / 2
                    if point is not None and not virtual:
                        (x1, y1, e1), (x2, y2, e2) = sorted([point, (x, y, extension)])
                        if y1 == y2:
                            shapes.append((layer, (x1 - e1, y1 - wide / 2, x2 + e2, y1 + wide / 2), governing))
                        elif x1 == x2:
                            shapes.append((layer, (x1 - wide / 2, y1 - e1, x1 + wide / 2, y2 + e2), governing))
                        else:
                            raise Unread(f"net {name}: a diagonal wire in '{statement.strip()}'")
                    point, virtual = (x, y, extension), False
                elif word == "RECT":
                    if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise Unread(f"net {name}: cannot read the RECT in '{statement.strip()}'")
                    x1, y1, x2, y2 = (float(value) for value in words[index + 2:index + 6])
                    shapes.append((layer, (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                           point[0] + max(x1, x2), point[1] + max(y1, y2)), governing))
                    index += 7
                elif word == "VIRTUAL":
                    virtual, index = True, index + 1
                elif word == "MASK":
                    index += 2
                elif word in vias:
                    if point is None:
                        raise Unread(f"net {name}: via {word} without a point in '{statement.strip()}'")
                    orientation = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orientation, index = words[index + 1], index + 1
                    metals = []
                    for metal, rect in vias[word]:
                        if metal not in widths:
                            continue
                        metals.append(metal)
                        x1, y1, x2, y2 = orient(rect, orientation)
                        shapes.append((metal, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), governing))
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                    index += 1
                else:
                    raise Unread(f"net {name}: unknown word {word} in '{statement.strip()}'")
    return shapes


def gap(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def thinnest(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def rule_for(layer, governing, widest, ordinary, rules):
    """Spacing that a clock shape asks of its neighbours, and where that comes from."""
    plain, table = ordinary[layer]
    if plain is None:
        plain = table[0][1]
        spacing, source = plain, f"LEF {layer} spacing table {plain:g}"
    else:
        spacing, source = plain, f"LEF {layer} SPACING {plain:g}"
    for limit, value in table:
        if widest >= limit and value > spacing:
            spacing, source = value, f"LEF {layer} spacing table {value:g} at width {widest:g}"
    if governing is None:
        return spacing, source
    if layer not in rules.get(governing, {}):
        raise Unread(f"rule {governing} gives no spacing on {layer}")
    extra = rules[governing][layer][1]
    return (extra, f"rule {governing} {layer} SPACING {extra:g}") if extra >= spacing else (spacing, source)


def bucketed(shapes):
    grid = collections.defaultdict(list)
    for shape in shapes:
        rect = shape[1]
        for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                grid[(column, row)].append(shape)
    return grid


def near(grid, rect, reach):
    seen = set()
    for column in range(int((rect[0] - reach) // BUCKET), int((rect[2] + reach) // BUCKET) + 1):
        for row in range(int((rect[1] - reach) // BUCKET), int((rect[3] + reach) // BUCKET) + 1):
            for shape in grid.get((column, row), ()):
                if id(shape) not in seen:
                    seen.add(id(shape))
                    yield shape


def measure(layer, grid):
    """Smallest spacing on a layer, the pair with the least margin, and the pairs below their rule."""
    smallest = tightest = None
    under = []
    for name, rect in edited_shapes[layer]:
        reach = 400
        while True:
            best = None
            for clock, clock_rect, governing in near(grid, rect, reach):
                if clock == name:
                    continue
                distance = gap(rect, clock_rect)
                spacing, source = rule_for(layer, governing, max(thinnest(rect), thinnest(clock_rect)), ordinary, rules)
                entry = (distance, spacing, source, name, clock, rect)
                if best is None or distance < best[0]:
                    best = entry
                if tightest is None or distance - spacing < tightest[0] - tightest[1]:
                    tightest = entry
                if distance < spacing and (layer,) + entry not in under:
                    under.append((layer,) + entry)
            if best is not None and best[0] <= reach or reach > SEARCH_LIMIT:
                break
            reach *= 4
        if best is not None and (smallest is None or best[0] < smallest[0]):
            smallest = best
    return smallest, tightest, under


def row(layer, label, entry):
    distance, spacing, source, name, clock, rect = entry
    return (f"{layer:5} {label:9} {distance:9g} {spacing:6g} {distance - spacing:+7g}  {name} to {clock} at"
            f" ({rect[0] / scale:.3f}, {rect[1] / scale:.3f}) um; {source}")


# Read the edited nets, the technology and the DEF
try:
    with open(args.edit) as file:
        edited = [line.split()[1] for line in file if line.split()[:1] == ["net"] and len(line.split()) > 1]
    if not edited:
        raise Unread(f"{args.edit} names no net")
    lef_layers, lef_vias = read_lef(args.lef)
    with open(args.design) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or not re.search(r"^END DESIGN", text, re.M):
        raise Unread(f"{args.design}: no UNITS DISTANCE MICRONS or no END DESIGN")
    scale = int(units.group(1))
    widths = {layer: width * scale for layer, (width, _, _) in lef_layers.items()}
    ordinary = {layer: (spacing * scale if spacing is not None else None,
                        [(limit * scale, value * scale) for limit, value in table])
                for layer, (_, spacing, table) in lef_layers.items()}
    vias = {name: [(layer, tuple(value * scale for value in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    design_vias(section(text, "VIAS", required=False), vias)
    rules = {}
    for item in section(text, "NONDEFAULTRULES", required=False):
        rules[item.split()[1]] = {layer: (float(width), float(spacing)) for layer, width, spacing
                                  in re.findall(r"\+ LAYER (\S+) WIDTH (\S+) SPACING (\S+)", item)}
    print(f"spacing: {len(lef_layers)} routing layers and {len(vias)} vias read, non-default rules"
          f" {' '.join(sorted(rules)) or 'none'} in {args.design}")

    # Collect the edited nets' shapes and every clock net's
    edited_shapes = collections.defaultdict(list)
    clock_shapes = collections.defaultdict(list)
    clock_rules = collections.Counter()
    found = set()
    for item in section(text, "NETS"):
        name, attributes, wires = net_clauses(item)
        is_clock = attributes.get("USE") == ["CLOCK"]
        if name not in edited and not is_clock:
            continue
        if "SUBNET" in attributes:
            raise Unread(f"{args.design}: net {name} has a SUBNET, which this check does not read")
        rule = attributes["NONDEFAULTRULE"][0] if "NONDEFAULTRULE" in attributes else None
        if rule is not None and rule not in rules:
            raise Unread(f"{args.design}: net {name} names rule {rule}, which NONDEFAULTRULES does not define")
        shapes = net_shapes(name, wires, rule, widths, rules, vias)
        if name in edited:
            if not shapes:
                raise Unread(f"{args.design}: edited net {name} has no wiring")
            found.add(name)
            for layer, rect, governing in shapes:
                edited_shapes[layer].append((name, rect))
        if is_clock:
            clock_rules[rule or "none"] += 1
            for layer, rect, governing in shapes:
                clock_shapes[layer].append((name, rect, governing))
    missing = [name for name in edited if name not in found]
    if missing:
        raise Unread(f"{args.design}: edited nets {' '.join(missing)} are not in NETS")
    if not clock_rules:
        raise Unread(f"{args.design}: no net in NETS is USE CLOCK")
except (Unread, OSError, ValueError, IndexError) as error:
    print(f"spacing: cannot read: {error}")
    sys.exit(2)
kinds = [f"{count} with rule {rule}" if rule != "none" else f"{count} without one"
         for rule, count in sorted(clock_rules.items())]
print(f"spacing: {len(edited)} edited nets, {sum(clock_rules.values())} clock nets ({', '.join(kinds)})")

# Bucket each layer's clock shapes, all of them and those under a non-default rule
every_clock = {layer: bucketed(shapes) for layer, shapes in clock_shapes.items()}
ruled_clock = {layer: bucketed([shape for shape in shapes if shape[2] is not None])
               for layer, shapes in clock_shapes.items()}

# Measure each edited shape against the clock shapes around it
rows = []
below = []
examined = [layer for layer in sorted(edited_shapes, key=lambda name: (len(name), name)) if layer in lef_layers]
for layer in examined:
    try:
        smallest, tightest, under = measure(layer, every_clock.get(layer, {}))
        ruled, _, _ = measure(layer, ruled_clock.get(layer, {}))
    except Unread as error:
        print(f"spacing: cannot read: {error}")
        sys.exit(2)
    below += under
    print(f"spacing: {layer}: {len(edited_shapes[layer])} edited shapes against {len(clock_shapes.get(layer, []))}"
          f" clock shapes, {sum(1 for shape in clock_shapes.get(layer, []) if shape[2] is not None)} of them under"
          " a non-default rule")
    nothing = f"no clock shape within {SEARCH_LIMIT / scale:g} um"
    rows.append(row(layer, "any", smallest) if smallest else f"{layer:5} {'any':9}  {nothing}")
    if tightest is not None and tightest is not smallest and tightest[0] - tightest[1] < smallest[0] - smallest[1]:
        rows.append(row(layer, "margin", tightest))
    rows.append(row(layer, "ruled", ruled) if ruled else f"{layer:5} {'ruled':9}  {nothing} under a non-default rule")
table = "\n".join([f"{'layer':5} {'clock':9} {'smallest':>9} {'rule':>6} {'margin':>7}  nets (spacings in DEF units,"
                   f" {scale} to the micron; 'any' is every clock shape, 'ruled' those under a non-default rule)"]
                  + rows + [f"not examined: {NOT_EXAMINED}"])
print(table)
if args.out:
    with open(args.out, "w") as file:
        file.write(table + "\n")

# Judge the spacings against the clock nets' rules
if below:
    print(f"spacing: FAIL: {len(below)} pairs of an edited-net shape and a clock shape closer than the clock's rule")
    for layer, distance, spacing, source, name, clock, rect in sorted(below)[:10]:
        print(f"spacing:   {layer} {name} to {clock}: {distance:g} below {spacing:g} ({source}) at"
              f" ({rect[0] / scale:.3f}, {rect[1] / scale:.3f}) um")
    sys.exit(1)
print(f"spacing: PASS: no edited-net shape is closer to a clock shape than the clock's rule on {' '.join(examined)}")
