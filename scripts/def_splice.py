#!/usr/bin/env python3
"""Splice routed nets into a DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--into", required=True, help="DEF whose nets take the new wiring")
parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
parser.add_argument("--nets", required=True, help="file with a line 'net NAME' for each routed net")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = []
with open(args.nets) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "net":
            names.append(words[1])
if not names:
    sys.exit(f"splice: {args.nets} names no net")


def net_entries(path):
    """Lines of the DEF, and each net's entry in its NETS section as a line range."""
    with open(path) as file:
        lines = file.readlines()
    entries = {}
    start = None
    name = None
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                sys.exit(f"splice: {path}: net {name} has no end")
            return lines, entries
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match:
            if start is not None:
                sys.exit(f"splice: {path}: net {name} has no end")
            name = match.group(1)
            start = index
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    sys.exit(f"splice: {path}: no NETS section")


def pins(lines):
    """Connections of a net's entry, up to its first option."""
    text = " ".join(line.strip() for line in lines)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


target, target_entries = net_entries(args.into)
routed, routed_entries = net_entries(args.routed)
print(f"splice: {len(target_entries)} nets in {args.into}, {len(routed_entries)} in {args.routed}")

# Replace each routed net's entry, keeping its connections
spans = []
for name in names:
    if name not in target_entries or name not in routed_entries:
        sys.exit(f"splice: net {name} is missing from {args.into if name not in target_entries else args.routed}")
    old = target[slice(*target_entries[name])]
    new = routed[slice(*routed_entries[name])]
    if pins(old) != pins(new):
        sys.exit(f"splice: net {name} has other connections in {args.routed}")
    if "+ ROUTED" not in "".join(new):
        sys.exit(f"splice: net {name} has no wiring in {args.routed}")
    spans.append((target_entries[name], new))
    print(f"splice: {name}, {len(new)} lines")

out = []
position = 0
for (start, end), new in sorted(spans):
    out.extend(target[position:start])
    out.extend(new)
    position = end
out.extend(target[position:])
with open(args.out, "w") as file:
    file.writelines(out)
print(f"splice: {len(names)} nets written to {args.out}")
