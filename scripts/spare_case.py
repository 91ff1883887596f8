#!/usr/bin/env python3
"""Bad placements for the spare-cell check, made from a placed DEF."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="source", type=Path, required=True)
parser.add_argument("--case", required=True, choices=["region_empty", "group_short", "none", "region_used"])
parser.add_argument("--columns", type=int, default=4)
parser.add_argument("--rows", type=int, default=6)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

# find the spare cells and the core
text = args.source.read_text()
spare = re.compile(r"^\s*- (spare_(\d+)_(\w+)) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)", re.M)
cells = [(m.group(1), int(m.group(2)), m.group(3), int(m.group(5)), int(m.group(6))) for m in spare.finditer(text)]
if not cells:
    sys.exit(f"spare case: no spare cells in {args.source}")
rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
x1, y1 = min(row[0] for row in rows), min(row[1] for row in rows)
x2, y2 = max(row[0] + row[2] for row in rows), max(row[1] for row in rows)
width, height = (x2 - x1) / args.columns, (y2 - y1) / args.rows


def region(x, y):
    return min(int((x - x1) / width), args.columns - 1), min(int((y - y1) / height), args.rows - 1)


# choose the cells to take out
first = min(cells, key=lambda cell: cell[1])
if args.case == "region_empty":
    target = region(first[3], first[4])
    groups = {cell[1] for cell in cells if cell[2].startswith("tie") and region(cell[3], cell[4]) == target}
    removed = {cell[0] for cell in cells if cell[1] in groups}
    print(f"spare case: {len(groups)} groups taken out of region {target[0]},{target[1]}")
elif args.case == "group_short":
    removed = {cell[0] for cell in cells if cell[1] == first[1] and cell[2].startswith("nand2")}
    print(f"spare case: the NAND2 of group {first[1]} taken out")
elif args.case == "region_used":
    # use the inverter of every group in the first group's region, on nets
    # of their own to the group's buffer
    target = region(first[3], first[4])
    groups = sorted({cell[1] for cell in cells if cell[2].startswith("tie") and region(cell[3], cell[4]) == target})
    entries = "".join(f"    - case_used_{group} ( spare_{group}_invx2 Y ) ( spare_{group}_bufx2 A ) + USE SIGNAL ;\n"
                      for group in groups)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(groups)} ;", text, count=1, flags=re.M)
    text = text.replace("\nEND NETS", "\n" + entries.rstrip("\n") + "\nEND NETS", 1)
    print(f"spare case: the inverters of {len(groups)} groups in region {target[0]},{target[1]} used")
    removed = set()
else:
    removed = {cell[0] for cell in cells}
    print(f"spare case: all {len(removed)} spare cells taken out")
if not removed and args.case != "region_used":
    sys.exit("spare case: nothing to take out")

# write the DEF without them
lines = [line for line in text.splitlines(keepends=True)
         if not (line.lstrip().startswith("- spare_") and line.split()[1] in removed)]
out = "".join(lines)
count = int(re.search(r"^COMPONENTS (\d+) ;", out, re.M).group(1))
out = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - len(removed)} ;", out, count=1, flags=re.M)
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(out)
print(f"spare case: {args.out} written")
