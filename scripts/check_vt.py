#!/usr/bin/env python3
"""Herbarium-DQP threshold voltage share check."""

import argparse
import re
import sys
from collections import Counter

# Cells without logic, which are not counted
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)")
FLAVOUR = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")


class ParseError(Exception):
    pass


def read_settings(paths):
    """Read the SLVT cap and the macro masters from the flow's settings, the
    last file that sets a value giving it."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.fullmatch(r"set (\w+) \{?([^{}]*?)\}?\s*", line)
            if match:
                settings[match.group(1)] = match.group(2)
    try:
        return float(settings["slvt_cap"]), settings["macro_masters"].split()
    except (KeyError, ValueError):
        raise ParseError(f"{', '.join(paths)}: slvt_cap or macro_masters is missing or unreadable")


def read_components(path):
    """Master of every component of a DEF; every statement must be read."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise ParseError(f"{path}: {len(masters)} components read, {match.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design_def", help="final DEF")
    parser.add_argument("--settings", action="append")
    arguments = parser.parse_args()
    try:
        cap, macros = read_settings(arguments.settings or ["flow/settings.tcl"])
        masters = read_components(arguments.design_def)
        counts, others = Counter(), Counter()
        for master in masters:
            if master in macros or PHYSICAL.fullmatch(master):
                others[master] += 1
                continue
            match = FLAVOUR.fullmatch(master)
            if not match:
                raise ParseError(f"master {master} is neither a kit cell nor a listed macro")
            counts[match.group(1)] += 1
    except (ParseError, OSError) as error:
        print(f"check_vt: cannot check: {error}")
        return 2
    cells = sum(counts.values())
    if not cells:
        print("check_vt: cannot check: no logic cell found")
        return 2
    print(f"check_vt: read {arguments.design_def}: {len(masters)} components,"
          f" {cells} logic cells, {sum(others.values())} macros, taps and fill left out")
    print(f"  {'threshold':10} {'cells':>7} {'share':>7}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {name:10} {counts[flavour]:7} {100 * counts[flavour] / cells:6.1f}%")
    share = counts["SL"] / cells
    if share > cap:
        print(f"check_vt: FAIL, SLVT is {100 * share:.1f}% of the logic cells, over {100 * cap:.0f}%")
        return 1
    print(f"check_vt: ok, SLVT is {100 * share:.1f}% of the logic cells, within {100 * cap:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
