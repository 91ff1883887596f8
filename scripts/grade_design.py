#!/usr/bin/env python3
"""Design description of a speed grade: a released source at new clock periods."""

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--source", required=True, help="design.json of the released source")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the periods from the grade's constraints, in ps
text = pathlib.Path(args.sdc).read_text()
periods = {}
for clock, name in (("clk", "core_period"), ("lite_clk", "lite_period")):
    match = re.search(rf"^set {name} (\d+)$", text, re.M)
    if not match:
        sys.exit(f"grade design: {args.sdc} sets no {name}")
    periods[clock] = int(match.group(1)) / 1000
print(f"grade design: periods from {args.sdc}: {periods}")

# give the source's description those periods and the grade's constraints
design = json.loads(pathlib.Path(args.source).read_text())
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"grade design: no period for clock {clock['port']}")
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
design["flow"]["sdc"] = [args.sdc]
out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")
print(f"grade design: {out} written")
