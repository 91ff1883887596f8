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
parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
parser.add_argument("--allowed", nargs="*", help="layers that may change; any other change fails")
parser.add_argument("--out", help="table of the layers as text")
args = parser.parse_args()


class Unread(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# Layers of each via: its metal below, its cut and its metal above
via_layers = {}
for path in args.lef:
    for match in re.finditer(r"^VIA (\S+).*?^END \1", read_text(path), re.M | re.S):
        via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))


def sections(path):
    """Text of each section of a DEF, by its keyword."""
    text = read_text(path)
    found = {}
    for keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
        if not match:
            raise Unread(f"{path}: no {keyword} section")
        found[keyword] = (int(match.group(1)), match.group(2))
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


def wiring(path, name, text, shapes):
    """Add each wiring statement of a net to the layers that it draws on."""
    for block in re.split(r"\+ (?=ROUTED|FIXED|COVER|SHIELD)", text)[1:]:
        status = block.split()[0]
        for statement in re.split(r"\bNEW\b", block[len(status):]):
            statement = statement.split(" + USE")[0].split(" + WEIGHT")[0].strip()
            statement = re.sub(r"\s+", " ", statement)
            if not statement:
                continue
            words = statement.split()
            layer = words[0]
            layers = {layer}
            for word in words[1:]:
                if word in via_layers:
                    layers |= via_layers[word]
                elif re.match(r"^[A-Za-z_]", word) and word not in ("RECT", "MASK", "VIRTUAL", "TAPER",
                                                                      "TAPERRULE", "STYLE", "SHAPE", "DO", "BY",
                                                                      "STEP", "N", "S", "E", "W", "FN", "FS",
                                                                      "FE", "FW") \
                        and not re.match(r"^(STRIPE|FOLLOWPIN|IOWIRE|COREWIRE|RING|BLOCKWIRE|PADRING|"
                                         r"BLOCKRING|FILLWIRE|DRCFILL|FILLWIREOPC)$", word):
                    raise Unread(f"{path}: net {name}: unknown word {word} in '{statement}'")
            for drawn in layers:
                shapes[drawn][(name, statement)] += 1


def read_def(path):
    found = sections(path)
    design_vias(path, entries(path, found["VIAS"][1], found["VIAS"][0], "VIAS") if found["VIAS"][0] else [])
    cells = {}
    for item in entries(path, found["COMPONENTS"][1], found["COMPONENTS"][0], "COMPONENTS"):
        words = item.split()
        cells[words[1]] = " ".join(words[2:])
    shapes = collections.defaultdict(collections.Counter)
    for keyword in ("SPECIALNETS", "NETS"):
        count, body = found[keyword]
        for item in entries(path, body, count, keyword):
            wiring(path, item.split()[1], item, shapes)
    for item in entries(path, found["PINS"][1], found["PINS"][0], "PINS"):
        for layer in re.findall(r"\+ LAYER (\S+)", item):
            shapes[layer][(item.split()[1], re.sub(r"\s+", " ", item))] += 1
    return cells, shapes


try:
    start_cells, start_shapes = read_def(args.start)
    final_cells, final_shapes = read_def(args.final)
except (Unread, OSError) as error:
    print(f"masks: cannot read: {error}")
    sys.exit(2)
print(f"masks: {len(start_cells)} cells in {args.start}, {len(final_cells)} in {args.final}")

# Base layers: every cell, fill included, with the same master in the same place
moved = sorted(name for name in start_cells if name in final_cells and start_cells[name] != final_cells[name])
removed = sorted(set(start_cells) - set(final_cells))
added = sorted(set(final_cells) - set(start_cells))
base_changed = bool(moved or removed or added)
print(f"masks: base layers {'changed' if base_changed else 'unchanged'}: {len(added)} cells added,"
      f" {len(removed)} removed, {len(moved)} moved or resized")
for name in (added + removed + moved)[:10]:
    print(f"masks:   {name}: {start_cells.get(name, '-')} -> {final_cells.get(name, '-')}")


def layer_key(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


# Metal and via layers: statements that only one of the two holds
rows = []
changed = []
for layer in sorted(set(start_shapes) | set(final_shapes), key=layer_key):
    before = start_shapes.get(layer, collections.Counter())
    after = final_shapes.get(layer, collections.Counter())
    gone = sum((before - after).values())
    new = sum((after - before).values())
    nets = sorted({name for name, _ in (before - after) + (after - before)})
    rows.append(f"{layer:6} {sum(before.values()):10} {sum(after.values()):10} {gone:8} {new:8}  {' '.join(nets[:8])}"
                + (" ..." if len(nets) > 8 else ""))
    if gone or new:
        changed.append(layer)
table = "\n".join([f"{'layer':6} {'start':>10} {'final':>10} {'removed':>8} {'added':>8}  nets"] + rows)
print(table)
if args.out:
    with open(args.out, "w") as file:
        file.write(table + "\n")
print(f"masks: {len(changed)} layers changed: {' '.join(changed) if changed else 'none'}")

# Judge the change against the layers that it may touch
if args.allowed is not None:
    outside = [layer for layer in changed if layer not in args.allowed]
    if base_changed or outside:
        print(f"masks: FAIL: {'base layers changed; ' if base_changed else ''}"
              f"{'layers outside the allowed ones changed: ' + ' '.join(outside) if outside else ''}")
        sys.exit(1)
    print(f"masks: PASS: only {' '.join(changed) if changed else 'no layer'} changed, base layers unchanged")
