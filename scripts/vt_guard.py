#!/usr/bin/env python3
"""Herbarium-DQP setup guard and hold floor of a threshold swap."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", nargs="+", required=True, help="endpoint slack files of the start, one a mode")
parser.add_argument("--after", nargs="+", required=True, help="the same modes after the swap, in the same order")
parser.add_argument("--guard", type=float, default=20.0, help="setup guard at the slow corner, ps")
parser.add_argument("--hold-floor", type=float, default=0.0, help="hold floor at every corner, ps")
parser.add_argument("--out", help="table of the figures as text")
args = parser.parse_args()


class Unread(Exception):
    pass


def read(path):
    """Endpoint slacks, reference arrivals and worst slacks of one mode."""
    figures = {"mode": None, "setup": {}, "hold": {}, "reference": {}, "worst": {}, "window": None}
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if line.startswith("# mode "):
                    figures["mode"] = words[2].rstrip(",")
                    figures["window"] = float(line.split("under ")[1].split()[0])
                elif line.startswith("#"):
                    continue
                elif words[0] == "setup" and len(words) == 4:
                    figures["setup"][words[2]] = float(words[3])
                elif words[0] == "hold" and len(words) == 4:
                    figures["hold"][(words[1], words[2])] = float(words[3])
                elif words[0] == "reference" and len(words) == 4:
                    figures["reference"][words[2]] = float(words[3])
                elif words[0] == "worst" and len(words) == 4:
                    figures["worst"][(words[1], words[2])] = float(words[3])
                elif words == ["end"]:
                    complete = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unread(f"{path}:{number}: cannot read '{line.strip()}'")
    if figures["mode"] is None or figures["window"] is None:
        raise Unread(f"{path}: no mode line")
    if not complete:
        raise Unread(f"{path}: no end line, so the file is cut short")
    if not figures["reference"] or ("setup", "SS") not in figures["worst"]:
        raise Unread(f"{path}: no reference arrival or worst setup")
    return figures


def judge(before, after, lines):
    """Append the mode's table to lines and return its breaches."""
    mode = before["mode"]
    if after["mode"] != mode:
        raise Unread(f"the files pair mode {mode} with mode {after['mode']}")
    shift = max(abs(after["reference"][port] - arrival) for port, arrival in before["reference"].items())
    breaches = []

    # Setup: no end under the guard unless it was there before, and then no
    # lower than before less the move of the port budgets' reference and the
    # files' rounding
    for end, slack in after["setup"].items():
        if slack >= args.guard:
            continue
        floor = args.guard
        if end in before["setup"] and before["setup"][end] < args.guard:
            floor = before["setup"][end] - shift - 0.002
        if slack < floor:
            was = before["setup"].get(end)
            was = f"{was:.3f}" if was is not None else f"over {before['window']:.0f}"
            breaches.append(f"{mode}: setup at {end} is {slack:.3f} ps, was {was}, floor {floor:.3f}")

    # Hold: no end under the floor at any corner
    for (corner, end), slack in after["hold"].items():
        if slack < args.hold_floor:
            breaches.append(f"{mode}: hold at {end} at {corner} is {slack:.3f} ps")

    def near(figures, low, high):
        return sum(1 for slack in figures["setup"].values() if low <= slack < high)

    lines.append(f"{mode:6} worst setup SS {before['worst'][('setup', 'SS')]:9.2f} {after['worst'][('setup', 'SS')]:9.2f}")
    for corner in ("SS", "FF"):
        key = ("hold", corner)
        if key in before["worst"] and key in after["worst"]:
            lines.append(f"{mode:6} worst hold {corner}  {before['worst'][key]:9.2f} {after['worst'][key]:9.2f}")
    lines.append(f"{mode:6} ends under {args.guard:.0f} ps  {near(before, -1e9, args.guard):9d} "
                 f"{near(after, -1e9, args.guard):9d}")
    lines.append(f"{mode:6} ends {args.guard:.0f}-{2 * args.guard:.0f} ps     {near(before, args.guard, 2 * args.guard):9d} "
                 f"{near(after, args.guard, 2 * args.guard):9d}")
    lines.append(f"{mode:6} reference move  {shift:9.3f} ps")
    return breaches


try:
    if len(args.before) != len(args.after):
        raise Unread("give as many files after as before")
    lines = [f"{'mode':6} {'figure':15} {'before':>9} {'after':>9}"]
    breaches = []
    for before_path, after_path in zip(args.before, args.after):
        print(f"vt guard: {before_path} against {after_path}")
        breaches += judge(read(before_path), read(after_path), lines)
except (OSError, Unread, KeyError) as error:
    print(f"vt guard: cannot judge: {error}")
    sys.exit(2)

print("\n".join(lines))
if args.out:
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
for breach in breaches[:20]:
    print(f"  {breach}")
if breaches:
    print(f"vt guard: FAIL, {len(breaches)} ends break the guard or the hold floor")
    sys.exit(1)
print("vt guard: ok, no end broke the setup guard or the hold floor")
