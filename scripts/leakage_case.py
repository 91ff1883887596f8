#!/usr/bin/env python3
"""Bad inputs for the leakage report, made from a routed DEF and the kit's Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

DEF_CASES = ("master_unknown", "master_suffix", "component_garbled", "component_count", "truncated", "all_rvt")
LIBERTY_CASES = ("liberty_value", "liberty_garbled", "liberty_unterminated")
SLACK_CASES = ("slack_sample", "slack_unknown", "slack_garbled")

# The Liberty cases edit this cell of the kit's LVT buffers at the slow corner
LIBERTY_FILE = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
LIBERTY_CELL = "INVx2_ASAP7_75t_L"

# Slacks of the sample, each taken by turn
SAMPLE_SLACKS_PS = (5.0, 25.0, 45.0, 75.0, 150.0)
SAMPLE_PER_FLAVOUR = 10

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--case", required=True, choices=DEF_CASES + LIBERTY_CASES + SLACK_CASES)
parser.add_argument("--def", dest="source", type=Path, help="routed DEF")
parser.add_argument("--lib-dir", type=Path, help="kit Liberty folder")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"leakage case: {message}")


def components_of(text):
    start = text.index("\nCOMPONENTS ")
    return start, text.index("\nEND COMPONENTS", start)


def first_component(text, master):
    start, end = components_of(text)
    pattern = re.compile(rf"^    - ((?!spare_)\S+) {re.escape(master)} .*$", re.M)
    match = pattern.search(text, start, end)
    if not match:
        fail(f"no component of {master} in {args.source}")
    return match


if args.case in DEF_CASES:
    if not args.source:
        fail("--def is needed")
    text = args.source.read_text()

    # Rename one inverter's master to one that no Liberty gives, or to a
    # flavour suffix that the kit has not
    if args.case in ("master_unknown", "master_suffix"):
        match = first_component(text, "INVx2_ASAP7_75t_L")
        new = "INVx99_ASAP7_75t_L" if args.case == "master_unknown" else "INVx2_ASAP7_75t_XY"
        line = match.group(0).replace(" INVx2_ASAP7_75t_L ", f" {new} ", 1)
        text = text[:match.start()] + line + text[match.end():]
        print(f"leakage case: {match.group(1)} made {new}")

    # Drop the master word of one component
    elif args.case == "component_garbled":
        match = first_component(text, "INVx2_ASAP7_75t_L")
        line = match.group(0).replace(" INVx2_ASAP7_75t_L ", " ", 1)
        text = text[:match.start()] + line + text[match.end():]
        print(f"leakage case: master word of {match.group(1)} taken out")

    # Take one component out, the count in the section's head kept
    elif args.case == "component_count":
        match = first_component(text, "INVx2_ASAP7_75t_L")
        text = text[:match.start()] + text[match.end() + 1:]
        print(f"leakage case: component {match.group(1)} taken out")

    # Cut the file halfway through its nets
    elif args.case == "truncated":
        start, end = text.index("\nNETS "), text.index("\nEND NETS")
        cut = text.index("\n", (start + end) // 2)
        print(f"leakage case: cut at character {cut + 1} of {len(text)}, inside NETS")
        text = text[:cut + 1]

    # Make every SLVT and LVT cell RVT, footprints and wires kept, as a
    # bound on what the swap can reach
    else:
        start, end = components_of(text)
        body, count = re.subn(r"^(    - \S+ \w+?_ASAP7_75t_)(?:SL|L) ", r"\1R ", text[start:end], flags=re.M)
        text = text[:start] + body + text[end:]
        print(f"leakage case: {count} components made RVT")

elif args.case in LIBERTY_CASES:
    if not args.lib_dir:
        fail("--lib-dir is needed")
    source = args.lib_dir / LIBERTY_FILE
    with gzip.open(source, "rt") as handle:
        text = handle.read()
    start = text.index(f"cell ({LIBERTY_CELL})")
    value = re.compile(r"^(\s*)value : ([\d.]+);\n(\s*related_pg_pin : VDD;)", re.M)

    # Spoil the value of the cell's unconditional group for VDD, or drop
    # the colon of its line, or cut the file inside the cell
    if args.case in ("liberty_value", "liberty_garbled"):
        for match in value.finditer(text, start):
            if "when" not in text[text.rindex("leakage_power", 0, match.start()):match.start()]:
                break
        else:
            fail(f"no unconditional leakage group of {LIBERTY_CELL} in {source}")
        line = f"{match.group(1)}value : 12x3;" if args.case == "liberty_value" \
            else f"{match.group(1)}value {match.group(2)};"
        text = text[:match.start()] + line + "\n" + match.group(3) + text[match.end():]
        print(f"leakage case: {LIBERTY_CELL}'s line 'value : {match.group(2)};' made '{line.strip()}'")
    else:
        cut = text.index("    pin (", start)
        text = text[:cut]
        print(f"leakage case: {source.name} cut before the first pin of {LIBERTY_CELL}")

    # The copy keeps the kit file's name, unzipped, so that it stands in for it
    args.out.mkdir(parents=True, exist_ok=True)
    path = args.out / LIBERTY_FILE.removesuffix(".gz")
    path.write_text(text)
    print(f"leakage case: {path} written")
    sys.exit(0)

else:
    if not args.source:
        fail("--def is needed")
    text = args.source.read_text()
    start, end = components_of(text)
    section = text[start:end]
    lines = []

    # Take a few cells of each flavour, at slacks taken by turn
    for suffix in ("SL", "L", "R"):
        found = re.findall(rf"^    - ((?!spare_)\S+) (?!(?:TAPCELL|FILLER|DECAP))\w+_ASAP7_75t_{suffix} ",
                           section, re.M)
        if len(found) < SAMPLE_PER_FLAVOUR:
            fail(f"too few cells of flavour {suffix} in {args.source}")
        for index, instance in enumerate(found[:SAMPLE_PER_FLAVOUR]):
            lines.append(f"{instance} {SAMPLE_SLACKS_PS[index % len(SAMPLE_SLACKS_PS)]:.1f}")

    # Add one macro, named without the DEF's escapes as the timer names it
    macro = re.search(r"^    - (\S+) fakeram\w* ", section, re.M)
    if not macro:
        fail(f"no macro in {args.source}")
    lines.append(f"{macro.group(1).replace(chr(92), '')} 30.0")
    if args.case == "slack_unknown":
        lines.append("u_nowhere.no_such_cell 55.0")
    elif args.case == "slack_garbled":
        lines[3] += "ps"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"leakage case: {args.out} written, {len(lines)} lines")
    sys.exit(0)

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"leakage case: {args.out} written")
