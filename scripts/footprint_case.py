#!/usr/bin/env python3
"""Bad LEFs for the footprint guard, made from a kit cell LEF."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

# Macro that each case edits
MACROS = {"pin_moved": "INVx2_ASAP7_75t_L", "obs_removed": "DFFHQNx1_ASAP7_75t_L",
          "size_changed": "NAND2x1_ASAP7_75t_L", "truncated": "SDFHx1_ASAP7_75t_L"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", type=Path, required=True, help="cell LEF of one flavour")
parser.add_argument("--tech-lef", type=Path, required=True, help="tech LEF, for the manufacturing grid")
parser.add_argument("--case", required=True, choices=sorted(MACROS))
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"footprint case: {message}")


text = args.lef.read_text()
name = MACROS[args.case]
match = re.search(rf"^MACRO {name}\n.*?^END {name}\n", text, re.M | re.S)
if not match:
    fail(f"no MACRO {name} in {args.lef}")
start, end = match.span()
macro = match.group(0)

# Move the first rectangle of the first pin by one manufacturing grid step
if args.case == "pin_moved":
    grid = re.search(r"^\s*MANUFACTURINGGRID ([\d.]+) ;", args.tech_lef.read_text(), re.M)
    if not grid:
        fail(f"no MANUFACTURINGGRID in {args.tech_lef}")
    step = Decimal(grid.group(1))
    rect = re.search(r"^(\s*)RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", macro[macro.index("  PIN "):], re.M)
    x1, y1, x2, y2 = (Decimal(value) for value in rect.group(2, 3, 4, 5))
    moved = f"{rect.group(1)}RECT {x1 + step} {y1} {x2 + step} {y2} ;"
    offset = macro.index("  PIN ")
    macro = macro[:offset + rect.start()] + moved + macro[offset + rect.end():]
    print(f"footprint case: {name}: '{rect.group(0).strip()}' moved to '{moved.strip()}', {step} um east")

# Take out the first metal shape of the obstructions
elif args.case == "obs_removed":
    offset = macro.index("  OBS")
    rect = re.search(r"^\s*LAYER M\d ;\n(\s*RECT [^;]*;\n)", macro[offset:], re.M)
    if not rect:
        fail(f"no metal obstruction in {name}")
    macro = macro[:offset + rect.start(1)] + macro[offset + rect.end(1):]
    print(f"footprint case: {name}: OBS shape '{rect.group(1).strip()}' taken out")

# Widen the cell by one site
elif args.case == "size_changed":
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro)
    site = re.search(r"^SITE \S+\n.*?SIZE ([\d.]+) BY", text, re.M | re.S)
    wider = Decimal(size.group(1)) + Decimal(site.group(1))
    macro = macro[:size.start()] + f"SIZE {wider} BY {size.group(2)} ;" + macro[size.end():]
    print(f"footprint case: {name}: SIZE {size.group(1)} BY {size.group(2)} made {wider} BY {size.group(2)}")

# Cut the file halfway through the macro
else:
    middle = macro.index("\n", len(macro) // 2) + 1
    text = text[:start + middle]
    print(f"footprint case: {args.lef.name} cut inside MACRO {name}, at line {text.count(chr(10)) + 1}")
    macro = None

if macro is not None:
    text = text[:start] + macro + text[end:]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"footprint case: {args.out} written")
