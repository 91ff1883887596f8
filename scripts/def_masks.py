#!/usr/bin/env python3
"""Masks that differ between two DEFs of one design."""

import argparse
import collections
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF before the change")
parser.add_argument("--final", required=True, help="DEF after the change")
parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions, and with cell sizes if any")
parser.add_argument("--allowed", nargs="*", help="layers that may change; any other change fails")
parser.add_argument("--edit", help="file with a line 'net NAME' for each net that the change may rewire and reconnect")
parser.add_argument("--masters-may-change", action="store_true",
                    help="a cell that keeps its place and orientation may take a new master")
parser.add_argument("--masters", help="list of the cells whose master changed: instance, old master, new master")
parser.add_argument("--out", help="table of the layers as text")
args = parser.parse_args()
if args.masters_may_change and not args.masters:
    parser.error("--masters-may-change needs --masters FILE for the list of changed cells")


class Unread(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# Read each via's layers and each cell's size from the LEFs
via_layers = {}
cell_sizes = {}
for path in args.lef:
    text = read_text(path)
    for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
        via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", match.group(2), re.M)
        if size:
            cell_sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# Read the nets that the change may rewire and reconnect
edited = None
if args.edit:
    try:
        with open(args.edit) as file:
            edited = {line.split()[1] for line in file if line.split()[:1] == ["net"] and len(line.split()) > 1}
    except OSError as error:
        print(f"masks: cannot read: {error}")
        sys.exit(2)
    if not edited:
        print(f"masks: cannot read: {args.edit} names no net")
        sys.exit(2)


def sections(path):
    """Text of each section of a DEF, by its keyword."""
    text = read_text(path)
    found = {}
    for keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
        match = re.search(rf"^{keyword} (\d+) ;\n", text, re.M)
        end = text.find(f"\nEND {keyword}\n", match.end() - 1) if match else -1
        if end < 0:
            if keyword == "NONDEFAULTRULES" and not match:
                found[keyword] = (0, "")
                continue
            raise Unread(f"{path}: no {keyword} section")
        found[keyword] = (int(match.group(1)), text[match.end():end + 1])
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unread(f"{path}: no END DESIGN")
    return found


def entries(path, body, count, keyword):
    """Statements of a section, one string each, checked against its count."""
    items = [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]
    if len(items) != count or not all(item.startswith("- ") for item in items):
        raise Unread(f"{path}: {keyword} holds {len(items)} entries, its head says {count}")
    return items


def design_vias(path, items):
    for item in items:
        name = item.split()[1]
        layers = set(re.findall(r"\+ RECT (\S+)", item)) | set(re.findall(r"\+ POLYGON (\S+)", item))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if match:
            layers |= set(match.groups())
        if not layers:
            raise Unread(f"{path}: via {name} has no layers")
        via_layers[name] = layers


WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
SPECIAL_SHAPES = ("RECT", "POLYGON", "VIA")
SPECIAL_PARTS = ("SHAPE", "STYLE", "MASK")
KNOWN_WORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "DO", "BY", "STEP",
               "N", "S", "E", "W", "FN", "FS", "FE", "FW", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "RING",
               "BLOCKWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "FILLWIREOPC"}
NAMES = re.compile(r"(?<!\S)[A-Za-z_]\S*")


def net_statement(path, item, special):
    """Name, pins, attributes and wiring clauses of one net statement."""
    match = re.match(r"-\s+(\S+)((?:\s+\([^()]*\))*)", item)
    name = match.group(1)
    rest = item[match.end():].strip()
    if rest and not rest.startswith("+"):
        raise Unread(f"{path}: net {name}: cannot read '{rest[:60]}'")
    pins = sorted(" ".join(pin.split()) for pin in re.findall(r"\(([^()]*)\)", match.group(2)))
    attributes = []
    wires = []
    for clause in re.split(r"(?:^|\s)\+\s", rest)[1:]:
        words = clause.split()
        if not words:
            raise Unread(f"{path}: net {name}: an empty '+' clause")
        if words[0] in WIRING or (special and words[0] in SPECIAL_SHAPES):
            wires.append(words)
        elif special and words[0] in SPECIAL_PARTS and wires:
            wires[-1] += ["+"] + words
        elif words[0] in ("SUBNET", "VPIN"):
            raise Unread(f"{path}: net {name}: {words[0]} is not read by this count")
        else:
            attributes.append(" ".join(words))
    return name, tuple(pins), tuple(sorted(attributes)), wires


def wiring(path, name, wires):
    """Each wiring statement of a net with the layers that it draws on."""
    drawn = []
    for words in wires:
        status = words[0]
        body = words[2:] if status == "SHIELD" else words[1:]
        for statement in re.split(r"\bNEW\b", " ".join(body)):
            statement = statement.strip()
            if not statement:
                continue
            words = NAMES.findall(statement)
            layers = set(via_layers.get(words[0], ())) if status == "VIA" else {words[0]}
            for word in words[1:]:
                if word in via_layers:
                    layers |= via_layers[word]
                elif word not in KNOWN_WORDS:
                    raise Unread(f"{path}: net {name}: unknown word {word} in '{statement}'")
            if not layers:
                raise Unread(f"{path}: net {name}: no layer in '{statement}'")
            drawn.append((statement, layers))
    return drawn


def read_def(path):
    found = sections(path)
    design_vias(path, entries(path, found["VIAS"][1], found["VIAS"][0], "VIAS") if found["VIAS"][0] else [])
    rules = {}
    count, body = found["NONDEFAULTRULES"]
    for item in entries(path, body, count, "NONDEFAULTRULES") if count else []:
        rules[item.split()[1]] = " ".join(item.split()[2:])
    cells = {}
    for item in entries(path, found["COMPONENTS"][1], found["COMPONENTS"][0], "COMPONENTS"):
        words = item.split()
        cells[words[1]] = (words[2], " ".join(words[3:]))
    shapes = collections.defaultdict(collections.Counter)
    nets = {}
    for keyword in ("SPECIALNETS", "NETS"):
        count, body = found[keyword]
        for item in entries(path, body, count, keyword):
            name, pins, attributes, wires = net_statement(path, item, keyword == "SPECIALNETS")
            if (keyword, name) in nets:
                raise Unread(f"{path}: net {name} is written twice in {keyword}")
            drawn = wiring(path, name, wires)
            for statement, layers in drawn:
                for layer in layers:
                    shapes[layer][(name, statement)] += 1
            special = collections.Counter(statement for statement, _ in drawn) if keyword == "SPECIALNETS" else None
            nets[(keyword, name)] = (pins, attributes, special)
    for item in entries(path, found["PINS"][1], found["PINS"][0], "PINS"):
        for layer in re.findall(r"\+ LAYER (\S+)", item):
            shapes[layer][("PIN " + item.split()[1], re.sub(r"\s+", " ", item))] += 1
    return cells, shapes, nets, rules


try:
    start_cells, start_shapes, start_nets, start_rules = read_def(args.start)
    final_cells, final_shapes, final_nets, final_rules = read_def(args.final)
except (Unread, OSError) as error:
    print(f"masks: cannot read: {error}")
    sys.exit(2)
print(f"masks: {len(start_cells)} cells in {args.start}, {len(final_cells)} in {args.final}")
print(f"masks: {len(start_nets)} nets in {args.start}, {len(final_nets)} in {args.final}")
summary = []

# Base layers: every cell, fill included, with the same master in the same place
removed = sorted(set(start_cells) - set(final_cells))
added = sorted(set(final_cells) - set(start_cells))
common = [name for name in start_cells if name in final_cells and start_cells[name] != final_cells[name]]
moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
remastered = sorted(name for name in common if start_cells[name][1] == final_cells[name][1])

# Count a new master of another size as a resize, where the LEFs give both sizes
resized = [name for name in remastered if start_cells[name][0] in cell_sizes and final_cells[name][0] in cell_sizes
           and cell_sizes[start_cells[name][0]] != cell_sizes[final_cells[name][0]]]
sized = sum(1 for name in remastered if start_cells[name][0] in cell_sizes and final_cells[name][0] in cell_sizes)
swapped = [name for name in remastered if name not in resized]
moved = sorted(moved + resized)
base_changed = bool(moved or removed or added or (swapped and not args.masters_may_change))
print(f"masks: base layers {'changed' if base_changed or swapped else 'unchanged'}: {len(added)} cells added,"
      f" {len(removed)} removed, {len(moved)} moved or resized, {len(swapped)} with a new master in place")
for name in (added + removed + moved + ([] if args.masters_may_change else swapped))[:10]:
    before = " ".join(start_cells[name]) if name in start_cells else "-"
    after = " ".join(final_cells[name]) if name in final_cells else "-"
    print(f"masks:   {name}: {before} -> {after}")
if args.masters_may_change:
    with open(args.masters, "w") as file:
        for name in swapped:
            file.write(f"{name} {start_cells[name][0]} {final_cells[name][0]}\n")
    print(f"masks: {len(swapped)} cells with a new master listed in {args.masters};"
          f" footprints compared for {sized} of {len(remastered)} from the LEFs")
    for name in swapped[:10]:
        print(f"masks:   {name}: {start_cells[name][0]} -> {final_cells[name][0]}")
if base_changed:
    summary.append("base layers: changed")
elif swapped:
    summary.append(f"base layers: changed only by masters swapped in place ({len(swapped)} cells, each in its"
                   f" place and orientation, listed in {args.masters})")
else:
    summary.append("base layers: unchanged")


def label(key):
    return key[1] if key[0] == "NETS" else f"{key[1]} (special)"


def layer_key(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


# Metal and via layers: statements that only one of the two holds
rows = []
changed = []
rewired = set()
gone_statements = collections.Counter()
new_statements = collections.Counter()
for layer in sorted(set(start_shapes) | set(final_shapes), key=layer_key):
    before = start_shapes.get(layer, collections.Counter())
    after = final_shapes.get(layer, collections.Counter())
    lost, gained = ({}, {}) if dict.__eq__(before, after) else (before - after, after - before)
    nets = sorted({name for name, _ in list(lost) + list(gained)})
    rewired.update(nets)
    for key, count in lost.items():
        gone_statements[key] = max(gone_statements[key], count)
    for key, count in gained.items():
        new_statements[key] = max(new_statements[key], count)
    rows.append(f"{layer:6} {sum(before.values()):10} {sum(after.values()):10} {sum(lost.values()):8}"
                f" {sum(gained.values()):8}  {' '.join(nets[:8])}" + (" ..." if len(nets) > 8 else ""))
    if lost or gained:
        changed.append(layer)
rewired_nets = sorted(rewired)
if changed:
    summary.append(f"wiring statements: {sum(gone_statements.values())} removed and {sum(new_statements.values())}"
                   f" added, drawing on {' '.join(changed)}")
else:
    summary.append("wiring statements: none changed")

# Compare each net's pins, attributes and special wiring, and the non-default rules
rules_changed = sorted(name for name in set(start_rules) | set(final_rules)
                       if start_rules.get(name) != final_rules.get(name))
for name in rules_changed:
    print(f"masks: non-default rule {name}: {start_rules.get(name, 'none')} -> {final_rules.get(name, 'none')}")
reconnected = []
attributed = []
respecial = []
nets_added = sorted(set(final_nets) - set(start_nets))
nets_removed = sorted(set(start_nets) - set(final_nets))
for key in sorted(set(start_nets) & set(final_nets)):
    pins, attributes, special = start_nets[key]
    new_pins, new_attributes, new_special = final_nets[key]
    if pins != new_pins:
        reconnected.append(key)
        lost = collections.Counter(pins) - collections.Counter(new_pins)
        gained = collections.Counter(new_pins) - collections.Counter(pins)
        print(f"masks:   {label(key)}: pins" + (f" removed {' '.join(f'( {pin} )' for pin in lost)}" if lost else "")
              + (f" added {' '.join(f'( {pin} )' for pin in gained)}" if gained else ""))
    if attributes != new_attributes:
        attributed.append(key)
        lost = collections.Counter(attributes) - collections.Counter(new_attributes)
        gained = collections.Counter(new_attributes) - collections.Counter(attributes)
        print(f"masks:   {label(key)}: attributes" + (f" removed {', '.join(lost)}" if lost else "")
              + (f" added {', '.join(gained)}" if gained else ""))
    if special is not None and not dict.__eq__(special, new_special):
        respecial.append(key)
        print(f"masks:   {label(key)}: {sum((special - new_special).values())} special wiring statements removed,"
              f" {sum((new_special - special).values())} added")
for key in nets_added + nets_removed:
    pins, attributes, _ = (final_nets if key in final_nets else start_nets)[key]
    print(f"masks:   {label(key)}: {'added' if key in final_nets else 'removed'} in {key[0]}, {len(pins)} pins,"
          f" {', '.join(attributes) or 'no attributes'}")
print(f"masks: {len(rules_changed)} non-default rules changed, {len(nets_added)} nets added, {len(nets_removed)} removed,"
      f" {len(reconnected)} with new pins, {len(attributed)} with new attributes,"
      f" {len(respecial)} special nets with new wiring")
print(f"masks: {len(rewired_nets)} nets rewired: {' '.join(rewired_nets[:8]) if rewired_nets else 'none'}"
      + (" ..." if len(rewired_nets) > 8 else ""))

# Allow new pins, and added or removed nets, on the edited nets alone
allowed_nets = edited or set()
outside_pins = [label(key) for key in sorted(reconnected + nets_added + nets_removed) if key[1] not in allowed_nets]
outside_wiring = sorted(name for name in rewired_nets if name not in allowed_nets) if edited is not None else []
if edited is not None:
    summary.append(f"edited nets: {' '.join(sorted(edited))}")
    inside = [label(key) for key in sorted(reconnected + nets_added + nets_removed) if key[1] in allowed_nets]
    summary.append(f"pin lists changed on the edited nets only: {' '.join(inside) if inside else 'none'}"
                   if not outside_pins else f"pin lists changed outside the edited nets: {' '.join(outside_pins)}")
attributed = [label(key) for key in attributed]
respecial = [label(key) for key in respecial]
summary.append(f"net attributes: {'unchanged' if not attributed else 'changed on ' + ' '.join(attributed)};"
               f" non-default rules: {'unchanged' if not rules_changed else 'changed: ' + ' '.join(rules_changed)};"
               f" special wiring: {'unchanged' if not respecial else 'changed on ' + ' '.join(respecial)}")

table = "\n".join([f"{'layer':6} {'start':>10} {'final':>10} {'removed':>8} {'added':>8}  nets"] + rows + summary)
print(table)
if args.out:
    with open(args.out, "w") as file:
        file.write(table + "\n")
print(f"masks: {len(changed)} layers changed: {' '.join(changed) if changed else 'none'}")

# Judge the change against the layers and nets that it may touch
if args.allowed is not None:
    outside = [layer for layer in changed if layer not in args.allowed]
    reasons = []
    if base_changed:
        reasons.append("base layers changed" + (f" (new masters in place: {len(swapped)}; allowed only with"
                                                 " --masters-may-change)" if swapped and not args.masters_may_change else ""))
    if outside:
        reasons.append(f"layers outside the allowed ones changed: {' '.join(outside)}")
    if rules_changed:
        reasons.append(f"non-default rules changed: {' '.join(rules_changed)}")
    if attributed:
        reasons.append(f"net attributes changed: {' '.join(attributed[:8])}" + (" ..." if len(attributed) > 8 else ""))
    if respecial:
        reasons.append(f"special wiring changed: {' '.join(respecial)}")
    if outside_pins:
        reasons.append(f"pin lists changed outside the edited nets: {' '.join(outside_pins[:8])}"
                       + (" ..." if len(outside_pins) > 8 else ""))
    if outside_wiring:
        reasons.append(f"wiring changed outside the edited nets: {' '.join(outside_wiring[:8])}"
                       + (" ..." if len(outside_wiring) > 8 else ""))
    if reasons:
        print(f"masks: FAIL: {'; '.join(reasons)}")
        sys.exit(1)
    base = f"base layers changed only by masters swapped in place ({len(swapped)} cells)" if swapped \
        else "base layers unchanged"
    wired = f"only {' '.join(changed)} changed" if changed else "no wiring statement changed"
    print(f"masks: PASS: {wired}, {base}, net attributes and non-default rules unchanged"
          + (", pin lists changed on the edited nets only" if edited is not None else ""))
