#!/usr/bin/env python3
"""Herbarium-DQP standard-cell leakage of a placed layout."""

import argparse
import gzip
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

# Kit views of each corner, as flow/load.tcl reads them
LIBRARY_FILES = (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                 ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"))
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
FLAVOUR_OF_LIBRARY = {name: suffix for suffix, name in FLAVOURS}
CORNER_CONDITIONS = {"SS": (100.0, 0.63), "TT": (25.0, 0.7)}
CLASSES = ("flop", "clock", "combinational", "spare")
CLASS_TITLES = {"flop": "flops", "clock": "clock tree", "combinational": "combinational",
                "spare": "spare"}
SLACK_STEPS_PS = (20, 40, 60, 100)
POWER_UNITS = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)")
FLAVOUR = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
KIT_LIBRARY = re.compile(r"asap7sc7p5t_([A-Z]+)_(LVT|RVT|SLVT)_([A-Z]+)_nldm_\w+\.lib(\.gz)?")

METHOD = ("each cell's leakage is the sum over its supply pins of the leakage_power groups"
          " without a 'when' condition; where a cell has none, its cell_leakage_power; where it has"
          " neither, the mean over its states of the state-dependent groups")

# Liberty statements, one logical line each
GROUP = re.compile(r"([A-Za-z_]\w*)\s*\(([^(){};]*)\)\s*\{")
COMPLEX = re.compile(r"([A-Za-z_]\w*)\s*\((.*)\)\s*;?")
SIMPLE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^\s";{}()]+)\s*;?')
QUOTED = re.compile(r'"[^"]*"')
TOKEN = re.compile(r'"[^"]*"|"|[{};]|[^"{};]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class ParseError(Exception):
    pass


def number(text, where):
    if not NUMBER.fullmatch(text):
        raise ParseError(f"{where}: '{text}' is not a number")
    return float(text)


def read_settings(paths):
    """Macro masters from the flow's settings, the last file that sets them giving them."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.fullmatch(r"set (\w+) \{?([^{}]*?)\}?\s*", line)
            if match:
                settings[match.group(1)] = match.group(2)
    if "macro_masters" not in settings:
        raise ParseError(f"{', '.join(paths)}: no setting macro_masters")
    return settings["macro_masters"].split()


def statements(path):
    """Logical Liberty lines with their line numbers, comments taken out and
    continued lines joined."""
    opener = gzip.open if path.endswith(".gz") else open
    pending, start, in_comment = "", 0, False
    with opener(path, "rt") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if in_comment or "/*" in line:
                kept = ""
                while line:
                    if in_comment:
                        end = line.find("*/")
                        if end < 0:
                            line = ""
                        else:
                            in_comment, line = False, line[end + 2:]
                    else:
                        begin = line.find("/*")
                        if begin < 0:
                            kept, line = kept + line, ""
                        else:
                            kept, line, in_comment = kept + line[:begin], line[begin + 2:], True
                line = kept.strip()
            if not line:
                continue
            if not pending:
                start = line_number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield from pieces(path, start, pending + line)
            pending = ""
    if in_comment:
        raise ParseError(f"{path}: a comment is not closed at the end of the file")
    if pending:
        raise ParseError(f"{path}:{start}: a continued line runs to the end of the file")


def pieces(path, start, text):
    """Statements of one logical line, split after each brace and semicolon
    that stands outside a string."""
    bare = QUOTED.sub('""', text) if '"' in text else text
    if bare.count("{") + bare.count("}") + bare.count(";") <= 1 and bare[-1] in "{};":
        yield start, text
        return
    statement = ""
    for token in TOKEN.findall(text):
        if token == '"':
            raise ParseError(f"{path}:{start}: a string is not closed in '{text}'")
        if token in ("{", ";"):
            yield start, (statement + token).strip()
            statement = ""
        elif token == "}":
            if statement.strip():
                yield start, statement.strip()
            yield start, "}"
            statement = ""
        else:
            statement += token
    if statement.strip():
        yield start, statement.strip()


def read_liberty(path):
    """Leakage, pin directions and sequential marks of every cell of one
    Liberty file; every line must be read."""
    library = {"path": path, "name": None, "attributes": {}, "cells": {}}
    stack = []
    cell = leakage = pin = None
    for line_number, text in statements(path):
        where = f"{path}:{line_number}"
        if text == "}" or text == "};":
            if not stack:
                raise ParseError(f"{where}: '}}' closes no group")
            kind, _, _ = stack.pop()
            if kind == "leakage_power" and leakage is not None:
                if "value" not in leakage:
                    raise ParseError(f"{where}: a leakage_power group of cell {cell['name']} has no value")
                cell["groups"].append(leakage)
                leakage = None
            elif kind == "cell" and len(stack) == 1:
                library["cells"][cell["name"]] = cell
                cell = None
            elif pin is not None and kind in ("pin", "bus", "bundle") and len(stack) == 2:
                pin = None
            continue

        if leakage is not None:
            match = SIMPLE.fullmatch(text)
            name = match.group(1) if match else None
            if name == "value" and NUMBER.fullmatch(match.group(2)):
                leakage["value"] = float(match.group(2))
            elif name == "when" and match.group(2).startswith('"'):
                leakage["when"] = match.group(2).strip('"')
            elif name == "related_pg_pin":
                leakage["pg_pin"] = match.group(2).strip('"')
            else:
                raise ParseError(f"{where}: cannot read '{text}' in a leakage_power group of cell"
                                 f" {cell['name']}")
            continue

        match = GROUP.fullmatch(text)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument, line_number))
            depth = len(stack)
            if depth == 1:
                if kind != "library":
                    raise ParseError(f"{where}: the file does not begin with a library group")
                library["name"] = argument
            elif kind == "cell" and depth == 2:
                cell = {"name": argument, "groups": [], "cell_leakage": None, "pins": {},
                        "sequential": False}
            elif cell is not None and kind == "leakage_power" and depth == 3:
                leakage = {}
            elif cell is not None and kind in ("pin", "bus", "bundle") and depth == 3:
                pin = [name.strip().strip('"') for name in argument.split(",")]
            elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") \
                    and depth == 3:
                cell["sequential"] = True
            continue

        match = SIMPLE.fullmatch(text)
        if match:
            name, value = match.groups()
            depth = len(stack)
            if depth == 0:
                raise ParseError(f"{where}: '{text}' stands outside the library group")
            if depth == 1:
                library["attributes"][name] = value.strip('"')
            elif cell is not None and depth == 2:
                if name == "cell_leakage_power":
                    if not NUMBER.fullmatch(value):
                        raise ParseError(f"{where}: cannot read '{text}' in cell {cell['name']}")
                    cell["cell_leakage"] = float(value)
                elif name == "clock_gating_integrated_cell":
                    cell["sequential"] = True
            elif pin is not None and depth == 3 and name == "direction":
                for pin_name in pin:
                    cell["pins"][pin_name] = value.strip('"')
            continue

        if COMPLEX.fullmatch(text):
            if not stack:
                raise ParseError(f"{where}: '{text}' stands outside the library group")
            continue
        raise ParseError(f"{where}: cannot parse '{text}'")

    if stack:
        kind, argument, line_number = stack[-1]
        inside = f" in cell {cell['name']}" if cell is not None and kind != "cell" else ""
        raise ParseError(f"{path}: group {kind} ({argument}){inside} from line {line_number} is not"
                         " closed at the end of the file")
    if library["name"] is None:
        raise ParseError(f"{path}: no library group")
    return summarise(library)


def summarise(library):
    """Each cell's leakage in nW and the method that gave it."""
    path, attributes = library["path"], library["attributes"]
    for name in ("nom_temperature", "nom_voltage", "leakage_power_unit"):
        if name not in attributes:
            raise ParseError(f"{path}: the library gives no {name}")
    unit = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(pW|nW|uW|mW|W)", attributes["leakage_power_unit"])
    if not unit:
        raise ParseError(f"{path}: cannot read leakage_power_unit '{attributes['leakage_power_unit']}'")
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    cells = {}
    for name, cell in library["cells"].items():
        plain = [group for group in cell["groups"] if "when" not in group]
        states = [group for group in cell["groups"] if "when" in group]
        if plain:
            pg_pins = [group.get("pg_pin") for group in plain]
            if len(set(pg_pins)) != len(pg_pins):
                raise ParseError(f"{path}: cell {name} has two unconditional leakage_power groups"
                                 " for one supply pin")
            leakage, method = sum(group["value"] for group in plain), "unconditional"
        elif cell["cell_leakage"] is not None:
            leakage, method = cell["cell_leakage"], "cell_leakage_power"
        elif states:
            by_state = defaultdict(float)
            for group in states:
                by_state[group["when"]] += group["value"]
            leakage, method = statistics.mean(by_state.values()), "state mean"
        else:
            leakage, method = None, "none"
        outputs = sorted(pin for pin, direction in cell["pins"].items() if direction in ("output", "inout"))
        cells[name] = {"leakage_nw": None if leakage is None else leakage * scale, "method": method,
                       "outputs": outputs, "sequential": cell["sequential"],
                       "inputs": sorted(pin for pin, direction in cell["pins"].items() if direction == "input")}
    return {"path": path, "name": library["name"], "nom_temperature": number(attributes["nom_temperature"], path),
            "nom_voltage": number(attributes["nom_voltage"], path), "unit": attributes["leakage_power_unit"],
            "cells": cells}


def kit_libraries(lib_dir, corner, replacements, used):
    """Files of one corner, with any given stand-in for a kit file of the
    same group, flavour and corner."""
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, tail in LIBRARY_FILES:
            paths.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{tail}"))
    keys = {KIT_LIBRARY.fullmatch(os.path.basename(path)).group(1, 2, 3): index
            for index, path in enumerate(paths)}
    for replacement in replacements:
        match = KIT_LIBRARY.fullmatch(os.path.basename(replacement))
        if not match:
            raise ParseError(f"--liberty {replacement}: the name does not say which kit file it stands for")
        if match.group(1, 2, 3) in keys:
            paths[keys[match.group(1, 2, 3)]] = replacement
            used.add(replacement)
    return paths


def read_corner(lib_dir, corner, replacements, used, pool):
    """Cells of the kit's views at a corner, each from one file."""
    paths = kit_libraries(lib_dir, corner, replacements, used)
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"no Liberty file {path}")
    libraries = list(pool.map(read_liberty, paths))
    cells, owner = {}, {}
    expected = CORNER_CONDITIONS[corner]
    for library in libraries:
        if (library["nom_temperature"], library["nom_voltage"]) != expected:
            raise ParseError(f"{library['path']}: nominal {library['nom_temperature']:g} C,"
                             f" {library['nom_voltage']:g} V, not the {corner} corner's"
                             f" {expected[0]:g} C, {expected[1]:g} V")
        flavour = FLAVOUR_OF_LIBRARY[KIT_LIBRARY.fullmatch(os.path.basename(library["path"])).group(2)]
        for name, cell in library["cells"].items():
            if name in cells:
                raise ParseError(f"cell {name} is in both {owner[name]} and {library['path']}")
            match = FLAVOUR.fullmatch(name)
            if match and match.group(1) != flavour:
                raise ParseError(f"{library['path']}: cell {name} is not of the file's flavour")
            cells[name], owner[name] = cell, library["path"]
    return libraries, cells


def read_macros(lib_dir, macros):
    """Leakage of each macro master from its one Liberty view."""
    found = {}
    for macro in macros:
        path = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            raise ParseError(f"no Liberty file {path} for macro {macro}")
        library = read_liberty(path)
        cell = library["cells"].get(macro)
        if cell is None or cell["leakage_nw"] is None:
            raise ParseError(f"{path}: no leakage for macro {macro}")
        found[macro] = {"path": path, "leakage_nw": cell["leakage_nw"], "method": cell["method"],
                        "nom_temperature": library["nom_temperature"], "nom_voltage": library["nom_voltage"]}
    return found


def read_def(path):
    """Components and the clock nets' pins of a DEF; every component and
    net statement must be read."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN\b", text, re.M):
        raise ParseError(f"{path}: no END DESIGN, so the file is cut short")

    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no complete COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or (len(words) > 3 and words[3] != "+"):
            raise ParseError(f"{path}: cannot read component '{' '.join(words[:8])}'")
        if words[1] in components:
            raise ParseError(f"{path}: component {words[1]} is given twice")
        components[words[1]] = words[2]
    if len(components) != int(match.group(1)):
        raise ParseError(f"{path}: {len(components)} components read, {match.group(1)} declared")

    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no complete NETS section")
    nets, clock_pins = 0, []
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0]
        words = head.split()
        if words[:1] != ["-"] or len(words) < 2:
            raise ParseError(f"{path}: cannot read net '{' '.join(words[:6])}'")
        nets += 1
        if not re.search(r"\+\s+USE\s+CLOCK\b", statement):
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(pins) * 4 != len(words) - 2:
            raise ParseError(f"{path}: cannot read the pins of clock net {words[1]}")
        clock_pins.extend((words[1], instance, pin) for instance, pin in pins if instance != "PIN")
    if nets != int(match.group(1)):
        raise ParseError(f"{path}: {nets} nets read, {match.group(1)} declared")
    for net, instance, _ in clock_pins:
        if instance not in components:
            raise ParseError(f"{path}: clock net {net} names {instance}, which is no component")
    return components, clock_pins


def read_slack(path, components):
    """Slack of each instance in ps; every line must be read."""
    plain = {name.replace("\\", ""): name for name in components}
    slack = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not NUMBER.fullmatch(words[1]):
                raise ParseError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            name = words[0] if words[0] in components else plain.get(words[0])
            if name is None:
                raise ParseError(f"{path}:{line_number}: instance {words[0]} is not in the DEF")
            if name in slack:
                raise ParseError(f"{path}:{line_number}: instance {words[0]} is given twice")
            slack[name] = float(words[1])
    if not slack:
        raise ParseError(f"{path}: no slack read")
    return slack


def classify(components, clock_pins, cells, macros):
    """Class and flavour of every logic cell, the physical cells and the
    macros' instances, and the masters that drive clock nets."""
    drivers = defaultdict(set)
    for net, instance, pin in clock_pins:
        cell = cells.get(components[instance])
        if cell is not None and pin in cell["outputs"]:
            drivers[instance].add(net)
    logic, physical, macro_instances, unknown = {}, Counter(), Counter(), defaultdict(list)
    clock_masters, clock_others = Counter(), Counter()
    for instance, master in components.items():
        if master in macros:
            macro_instances[master] += 1
            continue
        if PHYSICAL.fullmatch(master):
            physical[master] += 1
            continue
        match = FLAVOUR.fullmatch(master)
        cell = cells.get(master)
        if not match or cell is None:
            unknown[master].append(instance)
            continue
        if instance.startswith("spare_"):
            kind = "spare"
        elif instance in drivers and tree_cell(master, cell):
            kind = "clock"
            clock_masters[master] += 1
        elif cell["sequential"]:
            kind = "flop"
        else:
            kind = "combinational"
        if instance in drivers and kind != "clock":
            clock_others[master] += 1
        logic[instance] = (master, match.group(1), kind)
    return logic, physical, macro_instances, unknown, clock_masters, clock_others


def tree_cell(master, cell):
    """Buffers, inverters, clock gates and latches, the cells that a clock
    tree is built of."""
    base = master.split("_ASAP7")[0]
    if re.match(r"(ICG|DHL|DLL|CKINV|INV|BUF|HB)", base):
        return True
    return not cell["sequential"] and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1


def corner_report(corner, libraries, cells, logic, physical, macro_info, macro_instances,
                  clock_masters, clock_others, slack, by_master):
    """Figures of one corner, as a dictionary for the JSON file."""
    methods = Counter()
    state_masters = set()
    flavour_total = defaultdict(lambda: [0, 0.0])
    class_total = defaultdict(lambda: [0, 0.0])
    table = defaultdict(lambda: [0, 0.0])
    masters = defaultdict(lambda: [0, 0.0, None, None])
    total = 0.0
    for instance, (master, flavour, kind) in logic.items():
        cell = cells[master]
        if cell["leakage_nw"] is None:
            raise ParseError(f"master {master} ({instance}) has no leakage in the Liberty at {corner}")
        leakage = cell["leakage_nw"]
        methods[cell["method"]] += 1
        if cell["method"] == "state mean":
            state_masters.add(master)
        total += leakage
        for key, store in ((flavour, flavour_total), (kind, class_total), ((kind, flavour), table)):
            store[key][0] += 1
            store[key][1] += leakage
        entry = masters[master]
        entry[0] += 1
        entry[1] += leakage
        entry[2], entry[3] = leakage, kind

    physical_rows = []
    for master, count in sorted(physical.items()):
        cell = cells.get(master)
        if cell is None or cell["leakage_nw"] is None:
            physical_rows.append({"master": master, "count": count, "leakage_nw": None})
        else:
            physical_rows.append({"master": master, "count": count, "leakage_nw": count * cell["leakage_nw"]})

    macro_rows = []
    for master, info in macro_info.items():
        count = macro_instances.get(master, 0)
        macro_rows.append({"master": master, "count": count, "each_nw": info["leakage_nw"],
                           "leakage_nw": count * info["leakage_nw"], "method": info["method"],
                           "nom_temperature": info["nom_temperature"], "nom_voltage": info["nom_voltage"],
                           "liberty": info["path"]})

    report = {
        "corner": corner,
        "libraries": [{"path": library["path"], "name": library["name"], "unit": library["unit"],
                       "nom_temperature": library["nom_temperature"], "nom_voltage": library["nom_voltage"]}
                      for library in libraries],
        "total_nw": total,
        "cells": len(logic),
        "by_flavour": {name: {"count": flavour_total[suffix][0], "leakage_nw": flavour_total[suffix][1]}
                       for suffix, name in FLAVOURS},
        "by_class": {kind: {"count": class_total[kind][0], "leakage_nw": class_total[kind][1]}
                     for kind in CLASSES},
        "by_class_flavour": {kind: {name: {"count": table[(kind, suffix)][0], "leakage_nw": table[(kind, suffix)][1]}
                                    for suffix, name in FLAVOURS} for kind in CLASSES},
        "methods": dict(methods),
        "state_mean_masters": sorted(state_masters),
        "clock_tree_masters": dict(sorted(clock_masters.items())),
        "other_clock_drivers": dict(sorted(clock_others.items())),
        "physical": physical_rows,
        "macros": macro_rows,
        "macros_nw": sum(row["leakage_nw"] for row in macro_rows),
    }
    ranked = sorted(masters.items(), key=lambda item: -item[1][1])
    report["by_master"] = [{"master": master, "count": count, "each_nw": each, "leakage_nw": leakage,
                            "class": kind} for master, (count, leakage, each, kind) in ranked[:by_master]]
    if slack is not None:
        report["slack"] = slack_histogram(slack, logic, cells)
    return report


def slack_histogram(slack, logic, cells):
    """Cells and leakage of each flavour at or above each slack step."""
    rows = {}
    for suffix, name in FLAVOURS:
        members = [(instance, master) for instance, (master, flavour, _) in logic.items() if flavour == suffix]
        timed = [(slack[instance], cells[master]["leakage_nw"]) for instance, master in members
                 if instance in slack]
        row = {"cells": len(members), "timed": len(timed)}
        for step in SLACK_STEPS_PS:
            chosen = [leakage for value, leakage in timed if value >= step]
            row[f"at_least_{step}ps"] = {"count": len(chosen), "leakage_nw": sum(chosen)}
        below = [leakage for value, leakage in timed if value < SLACK_STEPS_PS[0]]
        row[f"below_{SLACK_STEPS_PS[0]}ps"] = {"count": len(below), "leakage_nw": sum(below)}
        rows[name] = row
    rows["other_instances"] = sum(1 for instance in slack if instance not in logic)
    return rows


def print_report(lines, report, definition):
    corner = report["corner"]
    total = report["total_nw"]
    add = lines.append
    add(f"leakage: corner {corner}")
    for library in report["libraries"]:
        add(f"  read {library['path']}: nom_temperature {library['nom_temperature']:g} C,"
            f" nom_voltage {library['nom_voltage']:g} V, unit {library['unit']}")
    add(f"  standard-cell total {total / 1000:.3f} uW over {report['cells']} logic cells of {definition}")
    add(f"  {'flavour':14} {'cells':>7} {'leakage_uW':>11} {'share':>7}")
    for name, row in report["by_flavour"].items():
        share = 100 * row["leakage_nw"] / total if total else 0.0
        add(f"  {name:14} {row['count']:7} {row['leakage_nw'] / 1000:11.3f} {share:6.1f}%")
    add(f"  {'class':14}" + "".join(f" {name + ' cells':>10} {name + ' uW':>10}" for _, name in FLAVOURS)
        + f" {'cells':>7} {'uW':>10}")
    for kind in CLASSES:
        row = report["by_class_flavour"][kind]
        whole = report["by_class"][kind]
        add(f"  {CLASS_TITLES[kind]:14}"
            + "".join(f" {row[name]['count']:10} {row[name]['leakage_nw'] / 1000:10.3f}" for _, name in FLAVOURS)
            + f" {whole['count']:7} {whole['leakage_nw'] / 1000:10.3f}")
    methods = ", ".join(f"{count} cells by {method}" for method, count in sorted(report["methods"].items()))
    add(f"  method: {methods}")
    if report["state_mean_masters"]:
        add(f"  note: no unconditional group nor cell_leakage_power, so the mean of the state-dependent"
            f" groups: {' '.join(report['state_mean_masters'])}")
    add(f"  clock-tree masters: " + " ".join(f"{master}:{count}" for master, count
                                             in report["clock_tree_masters"].items()))
    if report["other_clock_drivers"]:
        add(f"  note: cells of other kinds drive clock nets and keep their class: "
            + " ".join(f"{master}:{count}" for master, count in report["other_clock_drivers"].items()))
    for row in report["physical"]:
        figure = "not in Liberty" if row["leakage_nw"] is None else f"{row['leakage_nw'] / 1000:.3f} uW"
        add(f"  physical {row['master']:24} {row['count']:7}  {figure}")
    for row in report["macros"]:
        add(f"  macro {row['master']:20} {row['count']:3} x {row['each_nw'] / 1000:.3f} uW ="
            f" {row['leakage_nw'] / 1000:.3f} uW ({row['method']}, typical view at"
            f" {row['nom_temperature']:g} C, {row['nom_voltage']:g} V, for every corner)")
    add(f"  macros {report['macros_nw'] / 1000:.3f} uW, not in the standard-cell total")
    if report["by_master"]:
        add(f"  {'master':28} {'class':14} {'cells':>7} {'each_nW':>9} {'total_uW':>10}")
        for row in report["by_master"]:
            add(f"  {row['master']:28} {CLASS_TITLES[row['class']]:14} {row['count']:7}"
                f" {row['each_nw']:9.3f} {row['leakage_nw'] / 1000:10.3f}")
    if "slack" in report:
        steps = "".join(f" {'>=' + str(step) + 'ps':>9} {'uW':>9}" for step in SLACK_STEPS_PS)
        add(f"  {'slack':8} {'cells':>7} {'timed':>7}{steps} {'<' + str(SLACK_STEPS_PS[0]) + 'ps':>9}")
        for _, name in FLAVOURS:
            row = report["slack"][name]
            figures = "".join(f" {row[f'at_least_{step}ps']['count']:9}"
                              f" {row[f'at_least_{step}ps']['leakage_nw'] / 1000:9.3f}" for step in SLACK_STEPS_PS)
            add(f"  {name:8} {row['cells']:7} {row['timed']:7}{figures}"
                f" {row[f'below_{SLACK_STEPS_PS[0]}ps']['count']:9}")
        add(f"  slack lines naming macros or physical cells, left out: {report['slack']['other_instances']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design_def", required=True, help="placed DEF")
    parser.add_argument("--corner", nargs="+", action="extend", choices=sorted(CORNER_CONDITIONS))
    parser.add_argument("--settings", action="append", help="flow settings with macro_masters")
    parser.add_argument("--lib-dir", help="kit Liberty folder, by default the one under FLOW_HOME")
    parser.add_argument("--liberty", action="append", default=[],
                        help="file that stands in for the kit file of its group, flavour and corner")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--report", help="the printed tables, also written here")
    parser.add_argument("--baseline", help="JSON of an earlier run to compare against")
    parser.add_argument("--reduction", type=float, help="percent that each total must lie below the baseline's")
    parser.add_argument("--slack", help="file of 'instance slack_ps' lines")
    parser.add_argument("--by-master", type=int, default=0, help="list this many masters of highest leakage")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    corners = list(dict.fromkeys(arguments.corner or ["SS", "TT"]))
    lines = []
    status = 0
    try:
        if (arguments.baseline is None) != (arguments.reduction is None):
            raise ParseError("--baseline and --reduction go together")
        lib_dir = arguments.lib_dir
        if lib_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise ParseError("FLOW_HOME is not set, so the kit cannot be found")
            lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        # Read the layout, the slacks and the macros' views
        macros = read_settings(arguments.settings or ["flow/settings.tcl"])
        print(f"leakage: reading {arguments.design_def}", flush=True)
        components, clock_pins = read_def(arguments.design_def)
        print(f"leakage: {len(components)} components, {len(clock_pins)} pins on clock nets", flush=True)
        slack = read_slack(arguments.slack, components) if arguments.slack else None
        macro_info = read_macros(lib_dir, macros)
        # Take each corner's views and sum the cells
        reports, used = {}, set()
        with ProcessPoolExecutor(max(1, min(arguments.threads, 4))) as pool:
            for corner in corners:
                print(f"leakage: reading the kit's Liberty at {corner}", flush=True)
                libraries, cells = read_corner(lib_dir, corner, arguments.liberty, used, pool)
                logic, physical, macro_instances, unknown, clock_masters, clock_others = \
                    classify(components, clock_pins, cells, macros)
                if unknown:
                    names = "; ".join(f"master {master} ({len(instances)} instances, such as {instances[0]})"
                                      for master, instances in sorted(unknown.items()))
                    raise ParseError(f"no Liberty read at {corner} gives {names}, and none is a macro"
                                     " of the settings")
                reports[corner] = corner_report(corner, libraries, cells, logic, physical, macro_info,
                                                macro_instances, clock_masters, clock_others, slack,
                                                arguments.by_master)
        unused = [path for path in arguments.liberty if path not in used]
        if unused:
            raise ParseError(f"--liberty {unused[0]} stands for no kit file of the corners read")
        lines.append(f"leakage: standard cells of {arguments.design_def}")
        lines.append(f"  method: {METHOD}")
        lines.append("  classes: clock tree, the buffers, inverters, clock gates and latches whose output"
                     " drives a net marked USE CLOCK; spare, the instances named spare_*; flops, the other"
                     " cells with a flop, latch or clock-gating model; combinational, the rest")
        for corner in corners:
            print_report(lines, reports[corner], arguments.design_def)

        # Hold each corner's total to the bar below the baseline
        if arguments.baseline:
            with open(arguments.baseline) as handle:
                baseline = json.load(handle)
            if baseline.get("method") != METHOD:
                raise ParseError(f"{arguments.baseline}: the baseline's leakage was taken another way")
            for corner in corners:
                if corner not in baseline.get("corners", {}):
                    raise ParseError(f"{arguments.baseline}: no figures at {corner}")
                before = baseline["corners"][corner]["total_nw"]
                after = reports[corner]["total_nw"]
                cut = 100 * (before - after) / before
                good = cut >= arguments.reduction
                lines.append(f"leakage: {corner} baseline {before / 1000:.3f} uW ({baseline.get('def')}),"
                             f" now {after / 1000:.3f} uW, {cut:.1f}% lower; the bar is"
                             f" {arguments.reduction:g}%: {'ok' if good else 'FAIL'}")
                status = status or (0 if good else 1)
    except (ParseError, OSError, ValueError, EOFError) as error:
        print(f"leakage: cannot report: {error}")
        return 2

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"def": arguments.design_def, "method": METHOD, "corners": reports}, handle, indent=1)
        print(f"leakage: wrote {arguments.json}")
    if status:
        print("leakage: FAIL, the reduction is below the bar")
    return status


if __name__ == "__main__":
    sys.exit(main())
