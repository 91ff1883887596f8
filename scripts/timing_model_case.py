#!/usr/bin/env python3
"""Make a bad timing model from a built one, as a case file says"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_case(path):
    """Read 'key value' lines; 'Expect:' lines are for the judge of the run."""
    case = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("Expect:"):
            continue
        key, _, value = line.partition(" ")
        if key not in ("corner", "status", "pin", "related", "type", "change") or not value:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        case[key] = value.strip()
    for key in ("corner", "change"):
        if key not in case:
            raise SystemExit(f"{path}: no '{key}' line")
    return case


def groups(lines, start, end, name):
    """Yield (first, last) line numbers of each group NAME(...) { } in a range."""
    index = start
    pattern = re.compile(rf"\s*{name}\s*\(([^)]*)\)\s*\{{")
    while index < end:
        match = pattern.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        for last in range(index, end):
            depth += lines[last].count("{") - lines[last].count("}")
            if depth == 0:
                break
        else:
            raise SystemExit(f"group {name} at line {index + 1} does not close")
        yield match.group(1).strip().strip('"'), index, last
        index = last + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--lib", required=True, help="the built model of the case's corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    case = read_case(arguments.case)
    lines = open(arguments.lib).read().split("\n")

    # A model cut off halfway, which the timer cannot read
    if case["change"] == "truncate":
        lines = lines[:len(lines) // 2]
        open(arguments.out, "w").write("\n".join(lines))
        print(f"{arguments.out}: {len(lines)} lines, cut off halfway")
        return

    # Find the pin that the case names
    if "pin" not in case:
        raise SystemExit(f"{arguments.case}: no 'pin' line")
    pins = [(first, last) for name, first, last in groups(lines, 0, len(lines), "pin") if name == case["pin"]]
    if len(pins) != 1:
        raise SystemExit(f"{arguments.lib}: {len(pins)} pins named {case['pin']}")
    first, last = pins[0]

    # A pin taken out whole, where the case names no arc
    if "type" not in case:
        if case["change"] != "remove":
            raise SystemExit(f"{arguments.case}: only a whole pin can be removed")
        del lines[first:last + 1]
        open(arguments.out, "w").write("\n".join(lines))
        print(f"{arguments.out}: pin {case['pin']} removed")
        return
    if "related" not in case:
        raise SystemExit(f"{arguments.case}: no 'related' line")
    arcs = []
    for _, start, end in groups(lines, first + 1, last, "timing"):
        body = "\n".join(lines[start:end + 1])
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if related and kind and related.group(1) == case["related"] and kind.group(1) == case["type"]:
            arcs.append((start, end))
    if not arcs:
        raise SystemExit(f"{arguments.lib}: pin {case['pin']} has no {case['type']} arc from {case['related']}")

    # Take the arcs out, or move every delay or check value in them
    change = case["change"].split()
    if change == ["remove"]:
        for start, end in reversed(arcs):
            del lines[start:end + 1]
    elif len(change) == 2 and change[0] == "add" and re.fullmatch(r"-?\d+(\.\d+)?", change[1]):
        offset = float(change[1])
        changed = 0
        for start, end in arcs:
            inside = False
            for index in range(start, end + 1):
                if re.match(rf"\s*({'|'.join(TABLES)})\s*\(", lines[index]):
                    inside = True
                elif inside and "}" in lines[index]:
                    inside = False
                if inside and ("values" in lines[index] or lines[index].lstrip().startswith('"')):
                    lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + offset:g}",
                                          lines[index])
                    changed += 1
        if not changed:
            raise SystemExit(f"{arguments.lib}: no table values in the arcs of {case['pin']}")
    else:
        raise SystemExit(f"{arguments.case}: cannot read the change '{case['change']}'")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"{arguments.out}: {case['change']} on {len(arcs)} {case['type']} arcs of {case['pin']} "
          f"from {case['related']}")


if __name__ == "__main__":
    main()
