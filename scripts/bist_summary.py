#!/usr/bin/env python3
"""Memory-test runs on netlists"""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 20000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, nargs="+", help="testbench logs of +test=bist, one a netlist")
    args = parser.parse_args()

    # Print one row a run: verdict, timed memory tests and the longest
    failed = 0
    print(f"{'run':<24} {'verdict':<8} {'timed':>5} {'mbist_cycles':>12}")
    for log in args.logs:
        problems = []
        text = log.read_text(errors="replace") if log.is_file() else ""
        if not text:
            problems.append(f"no log {log}")
        runs = [int(cycles) for cycles in re.findall(r"memory test done after (\d+) cycles", text)]
        figure = re.findall(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
        verdict = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL"
        if verdict != "PASS":
            problems.append("no BENCH PASS line")
        if len(figure) != 1:
            problems.append(f"{len(figure)} mbist_cycles figures")
        elif int(figure[0]) > LIMIT:
            problems.append(f"mbist_cycles {figure[0]} above {LIMIT}")
        if not runs:
            problems.append("no memory test finished")
        cycles = figure[0] if figure else "-"
        print(f"{log.stem:<24} {verdict:<8} {len(runs):>5} {cycles:>12}")
        for problem in problems:
            print(f"  {log}: {problem}")
        failed += bool(problems)
    if failed:
        print(f"gate-level memory test: {failed} of {len(args.logs)} runs failed")
        sys.exit(1)
    print(f"gate-level memory test: {len(args.logs)} runs passed, every memory test within {LIMIT} cycles")


if __name__ == "__main__":
    main()
