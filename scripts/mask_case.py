#!/usr/bin/env python3
"""Bad layouts for the mask count, made from a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="source", type=Path, required=True)
parser.add_argument("--case", required=True, choices=["metal5", "cell_moved", "truncated"])
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()
text = args.source.read_text()

# Shift one M5 wire of a signal net by a track, move one cell by a site, or
# cut the file before the end of its nets
if args.case == "metal5":
    nets = text.index("\nNETS ")
    match = re.compile(r"NEW M5 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)").search(text, nets)
    if not match:
        sys.exit(f"mask case: no M5 wire in the nets of {args.source}")
    x, y = int(match.group(1)), int(match.group(2))
    moved = match.group(0).replace(f"( {x} {y} )", f"( {x + 36} {y} )", 1)
    if match.group(3) != "*":
        moved = moved.replace(f"( {match.group(3)} ", f"( {int(match.group(3)) + 36} ", 1)
    text = text[:match.start()] + moved + text[match.end():]
    print(f"mask case: '{match.group(0)}' shifted to '{moved}'")
elif args.case == "cell_moved":
    match = re.compile(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)", re.M).search(text)
    if not match:
        sys.exit(f"mask case: no placed cell in {args.source}")
    text = text[:match.start()] + f"{match.group(1)}{int(match.group(3)) + 54} {match.group(4)}{match.group(5)}" \
        + text[match.end():]
    print(f"mask case: {match.group(2)} moved by a site")
else:
    text = text[:text.index("\nEND NETS")] + "\n"
    print("mask case: cut before END NETS")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"mask case: {args.out} written")
