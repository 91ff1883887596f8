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


def table_rows(lines, start, end, names):
    """Yield (line number, row in the table) of each values line of the named tables."""
    table, row = None, 0
    for index in range(start, end + 1):
        match = re.match(r"\s*(\w+)\s*\(", lines[index])
        if match and match.group(1) != "values":
            table, row = match.group(1), 0
        elif table in names and '"' in lines[index]:
            row += 1
            yield index, row
        if table and lines[index].strip() == "}":
            table = None


def rewrite_row(line, rewrite):
    """Rewrite the figures of a values line, each given with its column number as text."""
    head, quote, rest = line.partition('"')
    body, quote_end, tail = rest.partition('"')
    if not quote or not quote_end:
        raise SystemExit(f"cannot read the values line '{line.strip()}'")
    figures = [rewrite(column, value) for column, value in enumerate(body.split(","), 1)]
    return head + quote + ",".join(figures) + quote_end + tail


def shift_tables(lines, start, end, offset, cell=None):
    """Add an offset to the delay and check tables of an arc, or to one cell of each."""
    changed = 0
    for index, row in table_rows(lines, start, end, TABLES):
        if cell and row != cell[0]:
            continue
        columns = lines[index].partition('"')[2].partition('"')[0].count(",") + 1
        if cell and cell[1] > columns:
            raise SystemExit(f"a table has {columns} columns, not {cell[1]}")
        lines[index] = rewrite_row(lines[index], lambda column, value: f"{float(value) + offset:g}"
                                   if not cell or column == cell[1] else value)
        changed += 1
    return changed


def scale_tables(lines, start, end, names, factor):
    """Scale the named tables of an arc; return how many values lines changed."""
    changed = 0
    for index, _ in table_rows(lines, start, end, names):
        lines[index] = rewrite_row(lines[index], lambda column, value: f"{round(float(value) * factor, 2):g}")
        changed += 1
    return changed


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

    # Every arc to an output underated again, as the writer leaves them
    change = case["change"].split()
    if change[0] == "divide" and "pin" not in case:
        if len(change) != 3 or not all(re.fullmatch(r"\d+(\.\d+)?", factor) for factor in change[1:]):
            raise SystemExit(f"{arguments.case}: cannot read the change '{case['change']}'")
        late, early = float(change[1]), float(change[2])
        counts = {"late": 0, "early": 0}
        for _, first, last in groups(lines, 0, len(lines), "pin"):
            if not any(re.match(r"\s*direction\s*:\s*output\s*;", line) for line in lines[first:last]):
                continue
            for _, start, end in groups(lines, first + 1, last, "timing"):
                side = "early" if any("sdf_cond" in line for line in lines[start:end + 1]) else "late"
                factor = 1 / (late if side == "late" else early)
                if scale_tables(lines, start, end, ("cell_rise", "cell_fall"), factor):
                    counts[side] += 1
        if not counts["late"] or counts["late"] != counts["early"]:
            raise SystemExit(f"{arguments.lib}: {counts['late']} late and {counts['early']} early arcs "
                             f"to the outputs")
        open(arguments.out, "w").write("\n".join(lines))
        print(f"{arguments.out}: {counts['late']} arcs to the outputs divided by {late:g} late and {early:g} early")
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

    # Take the arcs out, or move every delay or check value in them, or the
    # one value at a row and column of each table
    if change == ["remove"]:
        for start, end in reversed(arcs):
            del lines[start:end + 1]
    elif len(change) == 2 and change[0] == "add" and re.fullmatch(r"-?\d+(\.\d+)?", change[1]):
        if not sum(shift_tables(lines, start, end, float(change[1])) for start, end in arcs):
            raise SystemExit(f"{arguments.lib}: no table values in the arcs of {case['pin']}")
    elif (len(change) == 5 and change[0] == "add" and change[2] == "at"
          and re.fullmatch(r"-?\d+(\.\d+)?", change[1]) and change[3].isdigit() and change[4].isdigit()):
        cell = (int(change[3]), int(change[4]))
        if not sum(shift_tables(lines, start, end, float(change[1]), cell) for start, end in arcs):
            raise SystemExit(f"{arguments.lib}: no table values in the arcs of {case['pin']}")
    else:
        raise SystemExit(f"{arguments.case}: cannot read the change '{case['change']}'")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"{arguments.out}: {case['change']} on {len(arcs)} {case['type']} arcs of {case['pin']} "
          f"from {case['related']}")


if __name__ == "__main__":
    main()
