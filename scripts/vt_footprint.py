#!/usr/bin/env python3
"""Herbarium-DQP footprint guard of the threshold voltage twins."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from itertools import combinations

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PAIR_ORDER = (("SL", "L"), ("L", "R"), ("SL", "R"))
TWIN = re.compile(r"(\w+)_ASAP7_75t_(SL|L|R)")
FLAVOURED_IMPLANT = re.compile(r"(SLVT|LVT|RVT)(\w*)")

# Statements of the tech LEF that open a block closed by END and the
# block's name, or by END and the keyword itself
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}
WORD = re.compile(r'"[^"]*"|"|#[^\n]*|[^\s"#]+')
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}


class ParseError(Exception):
    pass


class Difference(Exception):
    pass


class Tokens:
    """Words of a LEF with their line numbers, comments taken out."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            content = handle.read()
        line, position = 1, 0
        for match in WORD.finditer(content):
            line += content.count("\n", position, match.start())
            position = match.start()
            word = match.group(0)
            if word == '"':
                raise ParseError(f"{path}:{line}: a string is not closed")
            if not word.startswith("#"):
                self.words.append((word, line))
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def more(self):
        return self.index < len(self.words)

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def next(self, inside):
        if self.index >= len(self.words):
            raise ParseError(f"{self.path}: the file ends inside {inside}, so it is cut short")
        word, _ = self.words[self.index]
        self.index += 1
        return word

    def statement(self, inside):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)


def decimal(word, where):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise ParseError(f"{where}: '{word}' is not a number")


def read_tech(path):
    """Layers of the tech LEF by name, with their types."""
    tokens = Tokens(path)
    layers, ended = {}, False
    while tokens.more():
        where = f"{path}:{tokens.line()}"
        word = tokens.next("the library")
        if word == "END":
            if tokens.next("the library") != "LIBRARY":
                raise ParseError(f"{where}: END of nothing")
            ended = True
            break
        if word in NAMED_BLOCKS:
            name = tokens.next(word)
            kind = None
            while True:
                inner = tokens.next(f"{word} {name}")
                if inner == "END" and tokens.peek() == name:
                    tokens.next(f"{word} {name}")
                    break
                if inner == "TYPE" and kind is None:
                    kind = tokens.next(f"{word} {name}")
            if word == "LAYER":
                if kind is None:
                    raise ParseError(f"{where}: layer {name} has no TYPE")
                layers[name] = kind
        elif word in KEYWORD_BLOCKS:
            while not (tokens.next(word) == "END" and tokens.next(word) == word):
                pass
        else:
            tokens.statement(word)
    if not ended:
        raise ParseError(f"{path}: no END LIBRARY, so the file is cut short")
    if not layers:
        raise ParseError(f"{path}: no layers")
    return layers


def read_geometry(tokens, inside, layers):
    """Shapes up to END, each with its layer, as a multiset."""
    shapes, layer = Counter(), None
    while True:
        where = f"{tokens.path}:{tokens.line()}"
        word = tokens.next(inside)
        if word == "END":
            return shapes
        words = tokens.statement(inside)
        if word == "LAYER":
            if not words:
                raise ParseError(f"{where}: LAYER without a name in {inside}")
            layer = words[0]
            if layer not in layers:
                raise ParseError(f"{where}: layer {layer} in {inside} is not in the tech LEF")
            options = tuple(words[1:])
            if options:
                layer = f"{layer} {' '.join(options)}"
            continue
        if word in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"{where}: {word} before any LAYER in {inside}")
            mask = ()
            if words[:1] == ["MASK"] and len(words) > 1:
                mask, words = ("MASK", words[1]), words[2:]
            values = [decimal(value, where) for value in words]
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise ParseError(f"{where}: cannot read '{word} {' '.join(words)}' in {inside}")
            if word == "RECT":
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes[(layer, (word,) + mask + tuple(values))] += 1
            continue
        raise ParseError(f"{where}: cannot read '{word}' in {inside}")


def read_pin(tokens, macro, name, layers):
    pin = {"ports": []}
    inside = f"pin {name} of MACRO {macro}"
    while True:
        where = f"{tokens.path}:{tokens.line()}"
        word = tokens.next(inside)
        if word == "END":
            if tokens.next(inside) != name:
                raise ParseError(f"{where}: {inside} is not ended by END {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(tokens, f"a port of {inside}", layers))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            if word in pin:
                raise ParseError(f"{where}: {word} given twice in {inside}")
            pin[word] = tuple(tokens.statement(inside))
        else:
            raise ParseError(f"{where}: cannot read '{word}' in {inside}")


def read_cells(path, layers):
    """Macros and sites of a cell LEF; every statement must be read."""
    tokens = Tokens(path)
    macros, sites, ended = {}, {}, False
    while tokens.more():
        where = f"{path}:{tokens.line()}"
        word = tokens.next("the library")
        if ended:
            raise ParseError(f"{where}: '{word}' after END LIBRARY")
        if word in HEADER:
            tokens.statement(word)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens.next(word) == "END" and tokens.next(word) == word):
                pass
        elif word == "SITE":
            name = tokens.next("SITE")
            site = {}
            while True:
                inner = tokens.next(f"SITE {name}")
                if inner == "END":
                    if tokens.next(f"SITE {name}") != name:
                        raise ParseError(f"{where}: SITE {name} is not ended by END {name}")
                    break
                site[inner] = tuple(tokens.statement(f"SITE {name}"))
            sites[name] = site
        elif word == "MACRO":
            name = tokens.next("MACRO")
            if name in macros:
                raise ParseError(f"{where}: MACRO {name} is given twice")
            macros[name] = read_macro(tokens, name, layers)
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                raise ParseError(f"{where}: END of nothing")
            ended = True
        else:
            raise ParseError(f"{where}: cannot read '{word}'")
    if not ended:
        raise ParseError(f"{path}: no END LIBRARY, so the file is cut short")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros, sites


def read_macro(tokens, name, layers):
    macro = {"pins": {}, "OBS": Counter(), "line": tokens.line()}
    inside = f"MACRO {name}"
    while True:
        where = f"{tokens.path}:{tokens.line()}"
        word = tokens.next(inside)
        if word == "END":
            if tokens.next(inside) != name:
                raise ParseError(f"{where}: {inside} is not ended by END {name}")
            break
        if word == "PIN":
            pin = tokens.next(inside)
            if pin in macro["pins"]:
                raise ParseError(f"{where}: pin {pin} is given twice in {inside}")
            macro["pins"][pin] = read_pin(tokens, name, pin, layers)
        elif word == "OBS":
            macro["OBS"] += read_geometry(tokens, f"the OBS of {inside}", layers)
        elif word in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
            if word in macro:
                raise ParseError(f"{where}: {word} given twice in {inside}")
            words = tokens.statement(inside)
            if word == "ORIGIN":
                if len(words) != 2:
                    raise ParseError(f"{where}: cannot read 'ORIGIN {' '.join(words)}' in {inside}")
                value = tuple(decimal(word_, where) for word_ in words)
            elif word == "FOREIGN":
                if len(words) not in (1, 3, 4):
                    raise ParseError(f"{where}: cannot read 'FOREIGN {' '.join(words)}' in {inside}")
                value = tuple(decimal(word_, where) for word_ in words[1:3]) + tuple(words[3:])
            elif word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise ParseError(f"{where}: cannot read 'SIZE {' '.join(words)}' in {inside}")
                value = (decimal(words[0], where), decimal(words[2], where))
            elif word == "SYMMETRY":
                value = tuple(sorted(words))
            else:
                value = tuple(words)
            macro[word] = value
        else:
            raise ParseError(f"{where}: cannot read '{word}' in {inside}")
    for word in ("CLASS", "SIZE"):
        if word not in macro:
            raise ParseError(f"{tokens.path}: {inside} has no {word}")
    return macro


def text(value):
    return " ".join(str(item) for item in value)


def neutral(shapes, flavour, name, implants):
    """Shapes with the flavour's own implant layers named alike in every
    flavour, LVTN as VT:N for instance; an implant of another flavour is a
    difference."""
    found = Counter()
    for (layer, shape), count in shapes.items():
        words = layer.split(" ", 1)
        match = FLAVOURED_IMPLANT.fullmatch(words[0]) if words[0] in implants else None
        if match:
            if match.group(1) != FLAVOURS[flavour]:
                raise Difference(f"{name} has implant layer {words[0]}, which is not of its flavour"
                                 f" {FLAVOURS[flavour]}")
            layer = " ".join([f"VT:{match.group(2)}"] + words[1:])
        found[(layer, shape)] += count
    return found


def shape_text(item):
    layer, shape = item
    return f"LAYER {layer} {text(shape)}"


def compare_shapes(first, second, names, what):
    if first == second:
        return
    only_first = sorted(first - second)
    only_second = sorted(second - first)
    parts = []
    if only_first:
        parts.append(f"{shape_text(only_first[0])} only in {names[0]}")
    if only_second:
        parts.append(f"{shape_text(only_second[0])} only in {names[1]}")
    extra = len(only_first) + len(only_second) - len(parts)
    raise Difference(f"{what}: {'; '.join(parts)}" + (f" (and {extra} more)" if extra > 0 else ""))


def compare(first, second, names, flavours, implants):
    """Raise at the first difference of two twins' footprints."""
    for word in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
        if first.get(word) != second.get(word):
            shown = [(" BY " if word == "SIZE" else " ").join(str(item) for item in macro[word])
                     if word in macro else "none" for macro in (first, second)]
            raise Difference(f"{word} {shown[0]} in {names[0]}, {shown[1]} in {names[1]}")
    if set(first["pins"]) != set(second["pins"]):
        only = sorted(set(first["pins"]) ^ set(second["pins"]))
        raise Difference(f"pins differ: {' '.join(only)} in one only")
    for pin in sorted(first["pins"]):
        a, b = first["pins"][pin], second["pins"][pin]
        for word in ("DIRECTION", "USE", "SHAPE"):
            if a.get(word) != b.get(word):
                shown = [text(item[word]) if word in item else "none" for item in (a, b)]
                raise Difference(f"pin {pin} {word} {shown[0]} in {names[0]}, {shown[1]} in {names[1]}")
        if len(a["ports"]) != len(b["ports"]):
            raise Difference(f"pin {pin} has {len(a['ports'])} ports in {names[0]},"
                             f" {len(b['ports'])} in {names[1]}")
        ports_a = sorted((neutral(port, flavours[0], names[0], implants) for port in a["ports"]),
                         key=lambda port: sorted(port.items()))
        ports_b = sorted((neutral(port, flavours[1], names[1], implants) for port in b["ports"]),
                         key=lambda port: sorted(port.items()))
        for index, (port_a, port_b) in enumerate(zip(ports_a, ports_b), 1):
            compare_shapes(port_a, port_b, names, f"pin {pin} port {index}")
    compare_shapes(neutral(first["OBS"], flavours[0], names[0], implants),
                   neutral(second["OBS"], flavours[1], names[1], implants), names, "OBS")


def def_masters(path):
    """Masters of a DEF's components; every statement must be read."""
    with open(path) as handle:
        content = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\b", content, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no complete COMPONENTS section")
    masters, count = Counter(), 0
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or (len(words) > 3 and words[3] != "+"):
            raise ParseError(f"{path}: cannot read component '{' '.join(words[:8])}'")
        masters[words[2]] += 1
        count += 1
    if count != int(match.group(1)):
        raise ParseError(f"{path}: {count} components read, {match.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of one flavour")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="design_def", help="check only the masters of this DEF and their twins")
    parser.add_argument("--out", help="list of the pairs checked")
    arguments = parser.parse_args()
    checked = []
    try:
        layers = read_tech(arguments.tech_lef)
        implants = {name for name, kind in layers.items() if kind == "IMPLANT"}
        print(f"vt_footprint: read {arguments.tech_lef}: {len(layers)} layers,"
              f" implants {' '.join(sorted(implants))}")

        # Macros by flavour, each LEF of one flavour
        by_flavour, sites, odd = {}, {}, []
        for path in arguments.lef:
            macros, lef_sites = read_cells(path, layers)
            flavours = Counter(TWIN.fullmatch(name).group(2) if TWIN.fullmatch(name) else None for name in macros)
            flavour = flavours.most_common(1)[0][0]
            if flavour is None or len(flavours) != 1:
                odd_names = [name for name in macros if not TWIN.fullmatch(name)
                             or TWIN.fullmatch(name).group(2) != flavour]
                raise ParseError(f"{path}: macros of more than one flavour or of none, such as {odd_names[0]}")
            if flavour in by_flavour:
                raise ParseError(f"{path}: a second LEF of flavour {FLAVOURS[flavour]}")
            by_flavour[flavour] = {TWIN.fullmatch(name).group(1): (name, macro) for name, macro in macros.items()}
            for name, site in lef_sites.items():
                sites.setdefault(name, []).append((path, site))
            pins = sum(len(macro["pins"]) for macro in macros.values())
            shapes = sum(sum(port.values()) for macro in macros.values() for pin in macro["pins"].values()
                         for port in pin["ports"]) + sum(sum(macro["OBS"].values()) for macro in macros.values())
            print(f"vt_footprint: read {path}: {len(macros)} {FLAVOURS[flavour]} macros, {pins} pins,"
                  f" {shapes} shapes")
        if len(by_flavour) < 2:
            raise ParseError("fewer than two flavours' LEFs, so there is no pair to compare")

        # Sites that several LEFs define must agree
        for name, found in sites.items():
            for (path_a, site_a), (path_b, site_b) in combinations(found, 2):
                if site_a != site_b:
                    raise Difference(f"SITE {name} differs between {path_a} and {path_b}")

        # Twins of every base name, or of those that the DEF uses
        bases = sorted(set().union(*(set(macros) for macros in by_flavour.values())))
        if arguments.design_def:
            used = def_masters(arguments.design_def)
            wanted = {TWIN.fullmatch(master).group(1) for master in used if TWIN.fullmatch(master)}
            outside = sorted(master for master in used if not TWIN.fullmatch(master)
                             or TWIN.fullmatch(master).group(1) not in bases)
            print(f"vt_footprint: {arguments.design_def}: {len(used)} masters, {len(wanted)} cell bases;"
                  f" not in these LEFs: {' '.join(outside) or 'none'}")
            bases = [base for base in bases if base in wanted]
        lonely = [by_flavour[flavour][base][0] for base in bases for flavour in FLAVOURS
                  if flavour in by_flavour and base in by_flavour[flavour]
                  and sum(base in by_flavour[other] for other in by_flavour) == 1]
        for base in bases:
            for pair in PAIR_ORDER:
                if not all(flavour in by_flavour and base in by_flavour[flavour] for flavour in pair):
                    continue
                (name_a, macro_a), (name_b, macro_b) = (by_flavour[flavour][base] for flavour in pair)
                try:
                    compare(macro_a, macro_b, (name_a, name_b), pair, implants)
                except Difference as difference:
                    checked.append(f"{name_a} {name_b} DIFFERS: {difference}")
                    raise Difference(f"{name_a} and {name_b} differ: {difference}")
                checked.append(f"{name_a} {name_b} same")
    except ParseError as error:
        print(f"vt_footprint: cannot check: {error}")
        return 2
    except OSError as error:
        print(f"vt_footprint: cannot check: {error}")
        return 2
    except Difference as difference:
        write(arguments.out, checked)
        print(f"vt_footprint: FAIL after {len(checked)} pairs, {difference}")
        return 1

    write(arguments.out, checked)
    if not checked:
        print("vt_footprint: cannot check: no pair of twins found")
        return 2
    print(f"vt_footprint: {len(lonely)} masters without a twin: {' '.join(lonely) or 'none'}")
    print(f"vt_footprint: ok, {len(checked)} pairs of {len(bases)} cell bases compared, footprints the same"
          " (the implant layers of each flavour taken as its own)")
    return 0


def write(path, checked):
    if path:
        with open(path, "w") as handle:
            handle.write("".join(f"{line}\n" for line in checked))


if __name__ == "__main__":
    sys.exit(main())
