#!/usr/bin/env python3
"""Bad inputs of the threshold swap's guard."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--timing", required=True, help="endpoint slack file after the swap")
parser.add_argument("--case", required=True, choices=["setup_breach", "hold_breach", "truncated", "excerpt"])
parser.add_argument("--keep", type=int, default=12, help="ends of each kind that an excerpt keeps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.timing).read().splitlines()

# Take one setup end under the guard, as a swap too many would, or one hold
# end under 0, or cut the file before its end line
if args.case == "setup_breach":
    target = "u_regs.bist_start$_DFF_P_/D"
    found = [index for index, line in enumerate(lines) if line.startswith(f"setup SS {target} ")]
    if not found:
        lines.insert(1, f"setup SS {target} 100.000")
        found = [1]
    lines[found[0]] = f"setup SS {target} 5.000"
    print(f"guard case: {target} set to 5 ps of setup slack")
elif args.case == "hold_breach":
    found = [index for index, line in enumerate(lines) if line.startswith("hold FF ")]
    if not found:
        sys.exit(f"guard case: no hold end at FF in {args.timing}")
    words = lines[found[0]].split()
    lines[found[0]] = f"hold FF {words[2]} -3.000"
    print(f"guard case: {words[2]} set to -3 ps of hold slack at FF")
elif args.case == "truncated":
    lines = lines[: len(lines) // 2]
    print("guard case: cut before the end line")
else:
    kept = {}
    excerpt = [f"# excerpt of {args.timing}, written by scripts/guard_case.py --case excerpt"]
    for line in lines:
        words = line.split()
        if words[0] in ("setup", "hold"):
            key = (words[0], words[1])
            kept[key] = kept.get(key, 0) + 1
            if kept[key] > args.keep:
                continue
        excerpt.append(line)
    lines = excerpt
    print(f"guard case: the first {args.keep} setup and hold ends of each corner kept")

with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"guard case: {args.out} written")
