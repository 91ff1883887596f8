#!/usr/bin/env python3
"""Herbarium-DQP floorplan and scan check."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


# Settings

def tcl_words(text, where):
    """Split a Tcl list into words, braces nested and backslashes kept."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ParseError(f"{where}: unbalanced braces")
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                if text[index] in "{}[]$\"":
                    raise ParseError(f"{where}: cannot read '{text[start:]}'")
                index += 1
            words.append(re.sub(r"\\(.)", r"\1", text[start:index]))
    return words


def read_settings(path):
    """Read 'set NAME VALUE' lines; anything else is an error."""
    settings, pending, first = {}, "", 0
    for number, line in enumerate(open(path), 1):
        if not pending:
            first = number
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
        pending += line
        if pending.count("{") != pending.count("}"):
            continue
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(.*?)\s*", pending, re.S)
        if not match:
            raise ParseError(f"{path}:{first}: not a setting: {pending.strip()}")
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
        pending = ""
    if pending:
        raise ParseError(f"{path}:{first}: unfinished setting")
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise ParseError(f"settings: {name} is missing or not a number")


def tcl_match(pattern, name):
    """Tcl's string match: * ? [chars] and backslash escapes."""
    regex, index = "", 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            regex += re.escape(pattern[index + 1])
            index += 2
            continue
        if char == "*":
            regex += ".*"
        elif char == "?":
            regex += "."
        elif char == "[":
            end = pattern.index("]", index)
            regex += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            regex += re.escape(char)
        index += 1
    return re.fullmatch(regex, name, re.S) is not None


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        in_properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                in_properties = False
            elif in_properties:
                continue
            elif words[0] == "MACRO":
                current = {"class": "", "size": None, "pins": {}, "pin": None}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and current["pin"] is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current["pin"] = words[1]
                current["pins"][words[1]] = "INOUT"
            elif words[0] == "DIRECTION" and current["pin"]:
                current["pins"][current["pin"]] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == current["pin"]:
                current["pin"] = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ParseError(f"LEF: macro {name} has no SIZE")
    return masters


# DEF

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "REGIONS",
            "GROUPS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "SCANCHAINS"}
SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "TECHNOLOGY"}


def plain(name):
    return name.replace("\\", "")


def statements(tokens, where):
    """Split a section body into statements that begin with '-'."""
    result, current = [], None
    for token in tokens:
        if current is None:
            if token != "-":
                raise ParseError(f"{where}: expected '-', found '{token}'")
            current = []
        elif token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise ParseError(f"{where}: statement without ';'")
    return result


def points(tokens):
    values = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        values.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return values, index


def read_def(path):
    text = open(path).read()
    tokens = re.findall(r'"[^"]*"|\S+', text)
    layout = {"rows": [], "components": {}, "pins": {}, "blockages": [], "regions": {},
              "groups": {}, "special": defaultdict(set), "nets": {}, "supply_pins": {}}
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1] == "DESIGN":
            break
        if keyword in SIMPLE:
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            if keyword == "UNITS":
                layout["dbu"] = int(words[-1])
            elif keyword == "DIEAREA":
                corners, _ = points(words)
                layout["die"] = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif keyword == "ROW":
                layout["rows"].append((int(words[2]), int(words[3]), int(words[6]), int(words[10])))
            index = end + 1
            continue
        if keyword not in SECTIONS:
            raise ParseError(f"{path}: unknown statement '{keyword}'")
        end = index + 1
        while not (tokens[end] == "END" and tokens[end + 1] == keyword):
            end += 1
            if end + 1 >= len(tokens):
                raise ParseError(f"{path}: section {keyword} has no END")
        header = tokens.index(";", index)
        body = tokens[header + 1:end]
        index = end + 2
        where = f"{path} {keyword}"
        if keyword in {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "SCANCHAINS"}:
            continue
        for words in statements(body, where):
            read_statement(layout, keyword, words, where)
    for key in ("dbu", "die"):
        if key not in layout:
            raise ParseError(f"{path}: no {key.upper()}")
    return layout


def read_statement(layout, keyword, words, where):
    name = words[0]
    if keyword == "COMPONENTS":
        component = {"master": words[1], "status": None, "at": None, "orient": None}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in {"PLACED", "FIXED", "FIRM", "COVER"}:
                component["status"] = words[index + 1]
                component["at"] = (int(words[index + 3]), int(words[index + 4]))
                component["orient"] = words[index + 6]
                index += 7
            else:
                index += 1
        layout["components"][name] = component
    elif keyword == "PINS":
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "at": None, "shape": None}
        index = 1
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                corners, _ = points(words[index + 2:])
                pin["shape"] = pin["shape"] or (*corners[0], *corners[1])
            elif word in {"PLACED", "FIXED", "FIRM"}:
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            index += 1
        if pin["use"] in {"POWER", "GROUND"}:
            layout["supply_pins"][name] = pin
        else:
            layout["pins"][name] = pin
    elif keyword == "BLOCKAGES":
        soft = "SOFT" in words
        kind = words[0]
        rect = words.index("RECT")
        corners, _ = points(words[rect + 1:])
        layout["blockages"].append({"kind": kind, "soft": soft,
                                    "box": (*corners[0], *corners[1])})
    elif keyword == "REGIONS":
        corners, used = points(words[1:])
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
        layout["regions"][name] = {"boxes": [(*corners[i], *corners[i + 1])
                                             for i in range(0, len(corners), 2)], "type": kind}
    elif keyword == "GROUPS":
        members = []
        index = 1
        region = None
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "REGION":
                region = words[index + 2]
                index += 3
            else:
                members.append(words[index])
                index += 1
        layout["groups"][name] = {"members": members, "region": region}
    elif keyword == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in {"ROUTED", "NEW", "FIXED", "COVER"} and index + 1 < len(words):
                layout["special"][name].add(words[index + 1])
    elif keyword == "NETS":
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        routed = set()
        for position, word in enumerate(words):
            if word in {"ROUTED", "NEW"} and position + 1 < len(words):
                routed.add(words[position + 1])
        layout["nets"][name] = {"connections": connections, "layers": routed}


# Geometry

def box_of(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    dbu = layout["dbu"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def core_of(layout):
    site_height = round(0.27 * layout["dbu"])
    x1 = min(row[0] for row in layout["rows"])
    y1 = min(row[1] for row in layout["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in layout["rows"])
    y2 = max(row[1] for row in layout["rows"]) + site_height
    return (x1, y1, x2, y2)


# Checks

class Checker:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failures = 0

    def report(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"check_floorplan: {name}: FAIL")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            print(f"check_floorplan: {name}: ok, {summary}")

    def master(self, layout, name):
        master = layout["components"][name]["master"]
        if master not in self.masters:
            raise ParseError(f"component {name} has master {master}, which no LEF gives")
        return self.masters[master]

    def macros(self, layout):
        return [name for name in layout["components"]
                if self.master(layout, name)["class"].startswith("BLOCK")]

    def utilization(self, layout):
        settings = self.settings
        dbu = layout["dbu"]
        x1, y1, x2, y2 = core_of(layout)
        core_area = (x2 - x1) * (y2 - y1) / dbu / dbu
        area = 0.0
        for name in layout["components"]:
            master = self.master(layout, name)
            if master["class"] in {"CORE WELLTAP", "ENDCAP", "CORE SPACER"}:
                continue
            width, height = master["size"]
            area += width * height
        utilization = area / core_area
        limit = number(settings, "utilization") + number(settings, "utilization_tolerance")
        width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
        frozen = number(settings, "core_width"), number(settings, "core_height")
        problems = []
        if abs(width - frozen[0]) > 0.5 / dbu or abs(height - frozen[1]) > 0.5 / dbu:
            problems.append(f"core {width:.3f} x {height:.3f} um, the frozen outline is"
                            f" {frozen[0]:.3f} x {frozen[1]:.3f} um")
        if utilization > limit:
            problems.append(f"utilization {utilization:.4f} in the frozen outline, the limit is {limit:.3f}")
        self.report("utilization", problems,
                    f"{utilization:.4f} of the frozen {width:.3f} x {height:.3f} um core"
                    f" (at most {limit:.3f})")

    def halos(self, layout):
        halo = round(number(self.settings, "macro_halo") * layout["dbu"])
        macros = {name: box_of(layout, self.masters, name) for name in self.macros(layout)}
        problems, cells = [], 0
        for name, component in layout["components"].items():
            if name in macros or component["at"] is None:
                if name not in macros:
                    problems.append(f"{plain(name)} is not placed")
                continue
            cells += 1
            box = box_of(layout, self.masters, name)
            for macro, outline in macros.items():
                keep_out = (outline[0] - halo + 1, outline[1] - halo + 1,
                            outline[2] + halo - 1, outline[3] + halo - 1)
                if overlap(box, keep_out):
                    problems.append(f"{plain(name)} lies in the halo of {plain(macro)}")
        self.report("halos", problems,
                    f"{cells} cells clear of {len(macros)} macros by {self.settings['macro_halo']} um")

    def pins(self, layout):
        sides = [tcl_words(group, "pin_sides") for group in tcl_words(self.settings["pin_sides"], "pin_sides")]
        x1, y1, x2, y2 = layout["die"]
        allowed = set(tcl_words(self.settings["pin_layers_horizontal"], "pins")
                      + tcl_words(self.settings["pin_layers_vertical"], "pins"))
        problems = []
        for name, pin in sorted(layout["pins"].items()):
            if pin["at"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["at"]
            shape = pin["shape"] or (0, 0, 0, 0)
            left, bottom, right, top = x + shape[0], y + shape[1], x + shape[2], y + shape[3]
            edges = [edge for edge, on in (("left", left == x1), ("right", right == x2),
                                           ("bottom", bottom == y1), ("top", top == y2)) if on]
            group = next((side for side in sides
                          if any(tcl_match(pattern, name) for pattern in tcl_words(side[3], "pins"))), None)
            if group is None:
                problems.append(f"{name} belongs to no pin group")
                continue
            edge, start, end = group[0], float(group[1]), float(group[2])
            if edges != [edge]:
                problems.append(f"{name} is on the {'/'.join(edges) or 'inside'} edge, not the {edge}")
                continue
            along, length, origin = ((y, y2 - y1, y1) if edge in {"left", "right"} else (x, x2 - x1, x1))
            share = (along - origin) / length
            if not start - 0.005 <= share <= end + 0.005:
                problems.append(f"{name} lies at {share:.3f} of the {edge} edge, outside {start}-{end}")
            for layer in pin["layers"]:
                if layer not in allowed:
                    problems.append(f"{name} is on {layer}")
        self.report("pins", problems, f"{len(layout['pins'])} pins on their edges and spans")

    def macro_places(self, layout):
        settings = self.settings
        dbu = layout["dbu"]
        channel = round(number(settings, "channel") * dbu)
        band = round(number(settings, "crossbar_band") * dbu)
        core = core_of(layout)
        problems = []
        boxes = {name: box_of(layout, self.masters, name) for name in self.macros(layout)}
        names = sorted(boxes)
        for index, name in enumerate(names):
            if not inside(boxes[name], (core[0], core[1], core[2], core[3] + 1)):
                problems.append(f"{plain(name)} lies outside the core")
            for other in names[index + 1:]:
                if overlap(boxes[name], boxes[other]):
                    problems.append(f"{plain(name)} overlaps {plain(other)}")
        banks, contexts, lines = {}, {}, {}
        halves = tcl_words(settings["bank_halves"], "bank_halves")
        for name in names:
            orient = layout["components"][name]["orient"]
            plain_name = plain(name)
            bank = re.match(settings["bank_macro"], plain_name)
            context = re.match(settings["context_macro"], plain_name)
            line = re.match(settings["line_macro"], plain_name)
            if bank:
                half = halves.index(bank.group(2))
                banks[(int(bank.group(1)), half)] = name
                expected = "FN" if half == 0 else "N"
            elif context:
                contexts[plain_name] = name
                expected = "FN"
            elif line:
                lines[plain_name] = name
                expected = "N"
            else:
                problems.append(f"{plain_name} matches no wrapper pattern")
                continue
            if orient != expected:
                problems.append(f"{plain_name} is {orient}, not {expected}, so its pins face away")
        if len(banks) != 16 or len(contexts) != 4 or len(lines) != 2:
            problems.append(f"found {len(banks)} bank, {len(contexts)} context and {len(lines)} line-buffer macros")
            self.report("macros", problems, "")
            return
        for bank in range(8):
            low, high = boxes[banks[(bank, 0)]], boxes[banks[(bank, 1)]]
            gap = high[0] - low[2]
            if low[1] != high[1]:
                problems.append(f"bank {bank}: its halves stand in different rows")
            if gap < channel - 1 or gap > 2 * channel:
                problems.append(f"bank {bank}: the channel between its halves is {gap / dbu:.3f} um")
            if bank < 4 and boxes[banks[(bank + 4, 0)]][1] != low[1]:
                problems.append(f"banks {bank} and {bank + 4} stand in different rows")
            if bank < 4 and abs(boxes[banks[(bank + 4, 0)]][0] - high[2]) > 1:
                problems.append(f"bank {bank + 4} does not stand back to back with bank {bank}")
        rows = [boxes[banks[(bank, 0)]] for bank in range(4)]
        for lower, upper in zip(rows, rows[1:]):
            if upper[1] < lower[3]:
                problems.append("bank rows are not stacked from south to north")
        if rows[2][1] - rows[1][3] < band - 1:
            problems.append(f"the crossbar band is {(rows[2][1] - rows[1][3]) / dbu:.3f} um high")
        for key, name in contexts.items():
            if boxes[name][0] != core[0]:
                problems.append(f"context macro {key} does not stand at the west edge")
        south, north = (boxes[lines[key]] for key in sorted(lines))
        if south[3] > rows[2][1] - band + 1 or north[1] < rows[1][3] + band - 1:
            problems.append("the line-buffer macros do not stand south and north of the band")
        array_east = max(box[2] for box in (boxes[name] for name in banks.values()))
        if min(south[0], north[0]) <= array_east:
            problems.append("the line-buffer macros do not stand east of the bank array")
        self.report("macros", problems,
                    f"{len(names)} macros inside the core, apart, and facing their channels")

    def fences(self, layout):
        dbu = layout["dbu"]
        halo = round(number(self.settings, "macro_halo") * dbu)
        problems, members = [], 0
        regions = layout["regions"]
        for macro in self.macros(layout):
            wrapper = plain(macro).rsplit(".", 1)[0]
            region = regions.get(wrapper)
            if region is None:
                problems.append(f"{wrapper} has no fence")
                continue
            if region["type"] != "FENCE":
                problems.append(f"{wrapper} is a {region['type']} region, not a fence")
            outline = box_of(layout, self.masters, macro)
            fence = region["boxes"][0]
            orient = layout["components"][macro]["orient"]
            beside = (fence[0] == outline[2] + halo) if orient == "FN" else (fence[2] == outline[0] - halo)
            if not beside or fence[1] < outline[1] or fence[3] > outline[3]:
                problems.append(f"the fence of {wrapper} is not beside the pins of its macro")
            group = layout["groups"].get(wrapper)
            if group is None:
                problems.append(f"{wrapper} has no group")
                continue
            for name in group["members"]:
                if name not in layout["components"]:
                    problems.append(f"group {wrapper} names {plain(name)}, which is no component")
                    continue
                members += 1
                if not any(inside(box_of(layout, self.masters, name), box) for box in region["boxes"]):
                    problems.append(f"{plain(name)} lies outside the fence of {wrapper}")
            prefix = wrapper + "."
            for name in layout["components"]:
                if plain(name).startswith(prefix) and name != macro and name not in group["members"]:
                    problems.append(f"{plain(name)} of {wrapper} is not in its group")
        group_of = {name: group for group, data in layout["groups"].items() for name in data["members"]}
        drivers, loads, _, _, _ = self.connectivity(layout)
        for net, (driver, _) in drivers.items():
            home = group_of.get(driver)
            if home is None:
                continue
            for instance, pin in loads.get(net, []):
                if pin != "SI" and group_of.get(instance, home) != home:
                    problems.append(f"{plain(driver)} in the fence of {home} drives"
                                    f" {plain(instance)} in the fence of {group_of[instance]}")
                    break
        self.report("fences", problems, f"{len(regions)} fences hold their {members} wrapper cells,"
                    " and no net runs from one fence into another")

    def blockages(self, layout):
        settings = self.settings
        boxes = {name: box_of(layout, self.masters, name) for name in self.macros(layout)}
        banks = {}
        halves = tcl_words(settings["bank_halves"], "bank_halves")
        for name, box in boxes.items():
            match = re.match(settings["bank_macro"], plain(name))
            if match:
                banks[(int(match.group(1)), halves.index(match.group(2)))] = box
        if len(banks) != 16:
            self.report("blockages", ["the bank macros are not all found"], "")
            return
        south = min(box[1] for box in banks.values())
        north = max(box[3] for box in banks.values())
        channels = [(banks[(pair, 0)][2], banks[(pair, 1)][0]) for pair in (0, 4)]
        problems, soft = [], 0
        for blockage in layout["blockages"]:
            if blockage["kind"] != "PLACEMENT":
                continue
            x1, y1, x2, y2 = blockage["box"]
            if not blockage["soft"]:
                problems.append(f"hard placement blockage at {blockage['box']}")
                continue
            soft += 1
            in_channel = any(x1 >= left and x2 <= right for left, right in channels)
            at_mouth = y2 == south or y1 == north
            if not (in_channel and at_mouth):
                problems.append(f"soft blockage at {blockage['box']} is not at a channel mouth")
        if soft != 4:
            problems.append(f"{soft} soft blockages, where the two channels have four mouths")
        self.report("blockages", problems, f"{soft} soft blockages, all at channel mouths")

    def connectivity(self, layout):
        """Drivers, loads and nets of instance pins, and the nets of ports."""
        if "connectivity" in layout:
            return layout["connectivity"]
        components = layout["components"]
        drivers, loads = {}, defaultdict(list)
        net_of = {}
        port_net = {}
        for net, data in layout["nets"].items():
            for instance, pin in data["connections"]:
                if instance == "PIN":
                    port_net[pin] = net
                    continue
                if instance not in components:
                    raise ParseError(f"net {net} names {instance}, which is no component")
                direction = self.master(layout, instance)["pins"].get(pin)
                if direction is None:
                    raise ParseError(f"{instance} has no pin {pin}")
                net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
        for name, pin in layout["pins"].items():
            if pin["net"]:
                port_net.setdefault(name, pin["net"])
        ports_on = defaultdict(set)
        for port, net in port_net.items():
            ports_on[net].add(port)

        layout["connectivity"] = (drivers, loads, net_of, port_net, ports_on)
        return layout["connectivity"]

    def scan(self, layout):
        settings = self.settings
        components = layout["components"]
        drivers, loads, net_of, port_net, ports_on = self.connectivity(layout)

        def master_name(instance):
            return components[instance]["master"]

        # Repair puts buffers and pairs of inverters into the chains
        def is_buffer(instance):
            return re.match(r"(BUF|HB|INV|CKINV)", master_name(instance)) is not None

        def clock_of(instance):
            net = net_of.get((instance, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                for port in ports_on.get(net, ()):
                    if port in {"clk", "lite_clk"}:
                        return port
                driver = drivers.get(net)
                if driver is None:
                    return None
                source = driver[0]
                net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
            return None

        def chain_sinks(net):
            found, stack, seen = [], [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for port in ports_on.get(current, ()):
                    if port.startswith("scan_out["):
                        found.append(("PIN", port))
                for instance, pin in loads.get(current, []):
                    master = master_name(instance)
                    if master.startswith("SDFH") and pin == "SI":
                        found.append((instance, pin))
                    elif master.startswith("DLL") and pin == "D":
                        found.append((instance, pin))
                    elif is_buffer(instance) and pin == "A" and (instance, "Y") in net_of:
                        stack.append(net_of[(instance, "Y")])
            return found

        count = int(number(settings, "scan_chains"))
        flops = {name for name, data in components.items() if data["master"].startswith("SDFH")}
        problems, lengths, visited, lockups = [], [], set(), 0
        for chain in range(count):
            start = port_net.get(f"scan_in[{chain}]")
            if start is None:
                problems.append(f"scan_in[{chain}] drives nothing")
                continue
            net, length, domain, previous_was_lockup = start, 0, None, False
            while True:
                sinks = chain_sinks(net)
                if len(sinks) != 1:
                    problems.append(f"chain {chain} forks or ends after {length} flops: {sinks[:4]}")
                    break
                instance, pin = sinks[0]
                if instance == "PIN":
                    if pin != f"scan_out[{chain}]":
                        problems.append(f"chain {chain} ends at {pin}")
                    break
                if instance in visited:
                    problems.append(f"chain {chain} runs through {plain(instance)} twice")
                    break
                visited.add(instance)
                clock = clock_of(instance)
                if master_name(instance).startswith("DLL"):
                    lockups += 1
                    previous_was_lockup = True
                    net = net_of.get((instance, "Q"))
                    continue
                if domain is not None and clock != domain and not previous_was_lockup:
                    problems.append(f"chain {chain} passes from {domain} to {clock} at"
                                    f" {plain(instance)} without a lockup latch")
                if clock not in {"clk", "lite_clk"}:
                    problems.append(f"{plain(instance)} is clocked from no clock port")
                domain, previous_was_lockup = clock, False
                length += 1
                se = net_of.get((instance, "SE"))
                if se is None:
                    problems.append(f"{plain(instance)} has no scan enable")
                net = net_of.get((instance, "QN"))
                if net is None:
                    problems.append(f"{plain(instance)} drives nothing")
                    break
            lengths.append(length)
        missing = flops - visited
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {plain(sorted(missing)[0])}")
        for pattern in tcl_words(settings["scan_exclude"], "scan_exclude"):
            for name in visited:
                if tcl_match(pattern, plain(name)):
                    problems.append(f"{plain(name)} is in a chain, though {pattern} is left out")
        balance = number(settings, "scan_balance")
        if lengths and max(lengths) - min(lengths) > balance * max(lengths):
            problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are out of balance")
        if len(lengths) != count:
            problems.append(f"{len(lengths)} chains, not {count}")
        summary = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops,"
                   f" {len(visited) - lockups} flops and {lockups} lockup latches")
        self.report("scan", problems, summary)

    def spares(self, layout):
        settings = self.settings
        dbu = layout["dbu"]
        gates = tcl_words(settings["spare_group"], "spare_group")
        tie = settings["spare_tie"]
        share = number(settings, "spare_share")
        columns, rows = (int(word) for word in tcl_words(settings["spare_regions"], "spare_regions"))
        problems = []

        # Spare groups by their index, and the other standard cells
        groups = defaultdict(dict)
        logic = 0
        for name, component in layout["components"].items():
            match = re.fullmatch(r"spare_(\d+)_\w+", plain(name))
            if match:
                groups[int(match.group(1))][component["master"]] = component
            elif self.master(layout, name)["class"] == "CORE":
                logic += 1
        counts = Counter(master for group in groups.values() for master in group)

        # A spare gate is used once a net other than its group's tie net
        # reaches a pin of it; the flop's clock pin is on the clock from the start
        used = {}
        for net_name, net in layout["nets"].items():
            for instance, pin in net["connections"]:
                match = re.fullmatch(r"spare_(\d+)_\w+", plain(instance))
                if match and pin != "CLK" and plain(net_name) != f"spare_{match.group(1)}_low":
                    used[plain(instance)] = int(match.group(1))
        used_masters = Counter()
        for name, component in sorted(layout["components"].items()):
            if plain(name) in used:
                used_masters[component["master"]] += 1
                x, y = component["at"]
                print(f"spares: {plain(name)} ({component['master']}) is used, at {x / dbu:.3f} {y / dbu:.3f} um")
        intact = {index for index in groups if index not in used.values()}
        for index, group in sorted(groups.items()):
            missing = sorted(set(gates + [tie]) - set(group))
            if missing:
                problems.append(f"spare group {index} lacks {', '.join(missing)}")
            if any(component["status"] not in {"PLACED", "FIXED"} for component in group.values()):
                problems.append(f"spare group {index} is not placed")
        spare_gates = sum(counts[master] for master in gates)
        if not 0.5 * share * logic <= spare_gates <= 2 * share * logic:
            problems.append(f"{spare_gates} spare gates for {logic} cells, not near {share:.1%}")

        # Rows outside the fences in each region of the core
        fences = [box for region in layout["regions"].values() for box in region["boxes"]]
        x1, y1, x2, y2 = core_of(layout)
        width, height = (x2 - x1) / columns, (y2 - y1) / rows
        free = defaultdict(float)
        row_height = round(0.27 * dbu)
        for row_x, row_y, count, step in layout["rows"]:
            spans = [(row_x, row_x + count * step)]
            for fx1, fy1, fx2, fy2 in fences:
                if fy1 < row_y + row_height and row_y < fy2:
                    spans = [part for left, right in spans
                             for part in ((left, min(right, fx1)), (max(left, fx2), right))
                             if part[0] < part[1]]
            region_row = min(int((row_y - y1) / height), rows - 1)
            for left, right in spans:
                for column in range(columns):
                    start, end = x1 + column * width, x1 + (column + 1) * width
                    length = min(right, end) - max(left, start)
                    if length > 0:
                        free[(column, region_row)] += length * row_height

        # Every region with a quarter of its area in free rows holds a group
        # that no change has used
        held = Counter()
        unused = Counter()
        for index, group in groups.items():
            component = group.get(tie) or next(iter(group.values()))
            if component["at"] is None:
                continue
            x, y = component["at"]
            region = (min(int((x - x1) / width), columns - 1), min(int((y - y1) / height), rows - 1))
            held[region] += 1
            if index in intact:
                unused[region] += 1
        open_regions = [region for region in free if free[region] >= 0.25 * width * height]
        for column, row in sorted(open_regions):
            if not unused[(column, row)]:
                problems.append(f"region {column},{row} of {columns} x {rows}"
                                f" ({(x1 + column * width) / dbu:.1f}, {(y1 + row * height) / dbu:.1f} um)"
                                + (" holds no unused spare group" if held[(column, row)] else " holds no spare group"))
        if not open_regions:
            problems.append("no region of the core has free rows")
        by_type = ", ".join(f"{counts[master] - used_masters[master]} {master}" for master in [tie] + gates)
        summary = (f"{len(groups)} spare groups, {len(intact)} of them unused, with {by_type} unused,"
                   f" for {logic} other cells, in all {len(open_regions)} regions of {columns} x {rows}"
                   " with free rows")
        self.report("spares", problems, summary)

    def layers(self, layout):
        settings = self.settings
        signal = tcl_words(settings["signal_layers"], "signal_layers")
        mesh = tcl_words(settings["mesh_layers"], "mesh_layers")
        order = [f"M{level}" for level in range(1, 10)]
        problems = []
        if any(layer not in order[:7] for layer in signal) or signal[-1] != "M7":
            problems.append(f"signal layers {signal} are not within M1-M7 up to M7")
        if mesh != ["M8", "M9"]:
            problems.append(f"mesh layers {mesh} are not M8 and M9")
        for net in ("VDD", "VSS"):
            used = layout["special"].get(net, set())
            for layer in mesh:
                if layer not in used:
                    problems.append(f"{net} has no wires on {layer}")
        for name, pin in layout["supply_pins"].items():
            if set(pin["layers"]) != {mesh[-1]}:
                problems.append(f"supply pin {name} is on {pin['layers']}, not {mesh[-1]}")
        if not layout["supply_pins"]:
            problems.append("the supplies have no pins")
        for name, pin in layout["pins"].items():
            for layer in pin["layers"]:
                if layer in mesh:
                    problems.append(f"signal pin {name} is on {layer}")
        for name, net in layout["nets"].items():
            for layer in net["layers"]:
                if layer in mesh:
                    problems.append(f"signal net {plain(name)} is routed on {layer}")
        self.report("layers", problems, f"signals on {'-'.join(signal)}, supplies meshed on {' and '.join(mesh)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings; the last file that sets a value gives it")
    parser.add_argument("--floorplan", help="DEF after the scan flop swap, for utilization")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; the kit's by default")
    parser.add_argument("--only", action="append",
                        choices=["utilization", "halos", "pins", "macros", "fences", "blockages",
                                 "scan", "layers", "spares"])
    arguments = parser.parse_args()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        print(f"check_floorplan: read {len(settings)} settings from {', '.join(arguments.settings)}")
        lefs = arguments.lef
        if not lefs:
            if "FLOW_HOME" not in os.environ:
                raise ParseError("FLOW_HOME is not set, so the kit's LEF cannot be found")
            folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = [os.path.join(folder, name) for name in
                    ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef")]
            lefs += [os.path.join(folder, f"{name}.lef")
                     for name in tcl_words(settings["macro_masters"], "macro_masters")]
        masters = read_lef(lefs)
        print(f"check_floorplan: read {len(masters)} masters from {len(lefs)} LEF files")
        checks = arguments.only or ["utilization", "halos", "pins", "macros", "fences",
                                    "blockages", "scan", "layers"] + (["spares"] if "spare_share" in settings else [])
        if "utilization" in checks and not arguments.floorplan:
            raise ParseError("utilization needs --floorplan")
        checker = Checker(settings, masters)
        if "utilization" in checks:
            floorplan = read_def(arguments.floorplan)
            print(f"check_floorplan: read {arguments.floorplan}:"
                  f" {len(floorplan['components'])} components")
            checker.utilization(floorplan)
        placed = read_def(arguments.placed)
        print(f"check_floorplan: read {arguments.placed}: {len(placed['components'])} components,"
              f" {len(placed['pins'])} pins, {len(placed['nets'])} nets")
        for check in checks:
            if check != "utilization":
                getattr(checker, {"macros": "macro_places"}.get(check, check))(placed)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    if checker.failures:
        print(f"check_floorplan: {checker.failures} of {len(checks)} checks failed")
        return 1
    print(f"check_floorplan: all {len(checks)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
