#!/usr/bin/env python3
"""Bad layouts for the mask count, made from a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

CASES = ["metal5", "cell_moved", "truncated", "clock_rule_dropped", "clock_use_signal", "master_changed",
         "pins_changed", "grid_shortened", "rule_changed", "clock_neighbour"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="source", type=Path, required=True)
parser.add_argument("--case", required=True, choices=CASES)
parser.add_argument("--edit", type=Path, help="file with a line 'net NAME' for each edited net")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()
text = args.source.read_text()
edited = set()
if args.edit:
    edited = {line.split()[1] for line in args.edit.read_text().splitlines() if line.split()[:1] == ["net"]}
if args.case in ("pins_changed", "clock_neighbour") and not edited:
    sys.exit(f"mask case: case {args.case} needs --edit with the edited nets")
nets = text.index("\nNETS ")


def net_heads(pattern):
    """Each net statement's head line in NETS that matches, with its name."""
    for match in re.compile(rf"^    - (\S+) .*{pattern}.*$", re.M).finditer(text, nets):
        yield match


# Shift one M5 wire of a signal net by a track, move one cell by a site, or
# cut the file before the end of its nets
if args.case == "metal5":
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
elif args.case == "truncated":
    text = text[:text.index("\nEND NETS")] + "\n"
    print("mask case: cut before END NETS")

# Drop a clock net's non-default rule, or make a clock net a signal net
elif args.case == "clock_rule_dropped":
    match = next(net_heads(r"\+ USE CLOCK \+ NONDEFAULTRULE \S+"), None)
    if not match:
        sys.exit(f"mask case: no clock net with a non-default rule in {args.source}")
    head = re.sub(r" \+ NONDEFAULTRULE \S+", "", match.group(0))
    text = text[:match.start()] + head + text[match.end():]
    print(f"mask case: clock net {match.group(1)} lost its non-default rule")
elif args.case == "clock_use_signal":
    match = next((found for found in net_heads(r"\+ USE CLOCK") if "NONDEFAULTRULE" not in found.group(0)), None)
    if not match:
        sys.exit(f"mask case: no clock net without a non-default rule in {args.source}")
    text = text[:match.start()] + match.group(0).replace("+ USE CLOCK", "+ USE SIGNAL") + text[match.end():]
    print(f"mask case: clock net {match.group(1)} marked USE SIGNAL")

# Give a logic cell the same footprint at another threshold voltage, in place
elif args.case == "master_changed":
    match = re.compile(r"^    - (\S+) ((?!FILLER|TAPCELL|DECAP)\S+)_ASAP7_75t_R ", re.M).search(text)
    if not match:
        sys.exit(f"mask case: no cell of the R threshold in {args.source}")
    text = text[:match.start(2)] + text[match.start(2):match.end(0)].replace("_ASAP7_75t_R ", "_ASAP7_75t_L ", 1) \
        + text[match.end(0):]
    print(f"mask case: {match.group(1)} changed from {match.group(2)}_ASAP7_75t_R to {match.group(2)}_ASAP7_75t_L")

# Take the last pin off a signal net that the edit did not touch
elif args.case == "pins_changed":
    for match in net_heads(r"\+ USE SIGNAL"):
        pins = re.findall(r"\( [^()]* \)", match.group(0))
        if match.group(1) not in edited and len(pins) >= 3:
            break
    else:
        sys.exit(f"mask case: no untouched signal net with three pins on its head line in {args.source}")
    head = match.group(0)
    cut = head.rindex(pins[-1])
    text = text[:match.start()] + head[:cut] + head[cut + len(pins[-1]) + 1:] + text[match.end():]
    print(f"mask case: pin {pins[-1]} taken off net {match.group(1)}")

# Shorten one M2 follow-pin rail by a site, which stays on an allowed layer
elif args.case == "grid_shortened":
    special = text.index("\nSPECIALNETS ")
    match = re.compile(r"NEW M2 (\d+) \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\d+) (\d+) \)").search(text, special)
    if not match or match.start() > nets:
        sys.exit(f"mask case: no M2 follow-pin rail in the special nets of {args.source}")
    shorter = match.group(0)[:match.start(4) - match.start()] + str(int(match.group(4)) - 54) \
        + match.group(0)[match.end(4) - match.start():]
    text = text[:match.start()] + shorter + text[match.end():]
    print(f"mask case: '{match.group(0)}' shortened to '{shorter}'")

# Widen the M3 spacing of the first non-default rule
elif args.case == "rule_changed":
    match = re.compile(r"(\+ LAYER M3 WIDTH \d+ SPACING )(\d+)").search(text, text.index("\nNONDEFAULTRULES "))
    if not match or match.start() > text.index("\nEND NONDEFAULTRULES"):
        sys.exit(f"mask case: no M3 layer in the non-default rules of {args.source}")
    text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) * 3 // 2}" + text[match.end():]
    print(f"mask case: non-default M3 spacing {match.group(2)} widened to {int(match.group(2)) * 3 // 2}")

# Move a vertical M3 wire of an edited net onto the track beside the
# nearest clock M3 wire that a non-default rule governs, one track (36) away
else:
    wire_pattern = re.compile(r"NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)")
    target = None
    for match in re.compile(r"^    - (\S+) ", re.M).finditer(text, nets):
        if match.group(1) in edited:
            wire = wire_pattern.search(text, match.end(), text.index(";\n", match.end()))
            if wire:
                target = (match.group(1), wire)
                break
    if not target:
        sys.exit(f"mask case: no M3 wire of an edited net in {args.source}")
    name, wire = target
    x, y = int(wire.group(1)), int(wire.group(2))
    clock = None
    for match in re.compile(r"^    - (\S+) ", re.M).finditer(text, nets):
        end = text.index(";\n", match.end())
        head = text[match.start():end].split("+ ROUTED")[0]
        if "+ USE CLOCK" not in head or "+ NONDEFAULTRULE" not in head:
            continue
        for found in wire_pattern.finditer(text, match.end(), end):
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            distance = abs(int(found.group(1)) - x) + abs(low - y)
            if high - low >= 200 and (clock is None or distance < clock[0]):
                clock = (distance, match.group(1), int(found.group(1)), low)
    if not clock:
        sys.exit(f"mask case: no clock net with a non-default rule and an M3 wire of 200 or more in {args.source}")
    moved = f"NEW M3 ( {clock[2] + 36} {clock[3]} ) ( * {clock[3] + 100} )"
    text = text[:wire.start()] + moved + text[wire.end():]
    print(f"mask case: {name}'s '{wire.group(0)}' moved to '{moved}', beside clock net {clock[1]} at x {clock[2]}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"mask case: {args.out} written")
