#!/usr/bin/env python3
"""Judge a run on a bad input"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--zero-status", action="store_true",
                        help="the testbench ends a failed run with exit status 0, so only its verdict counts")
    parser.add_argument("--verdict", required=True, help="text of the testbench's closing failure line")
    parser.add_argument("--expect", action="append", default=[], help="text that the log must hold")
    parser.add_argument("--case", type=Path, help="case file whose 'Expect:' lines add to --expect")
    args = parser.parse_args()

    # Collect what the log must show
    expected = list(args.expect)
    if args.case:
        for line in args.case.read_text().splitlines():
            if line.startswith("Expect:"):
                expected.append(line[len("Expect:"):].strip())
    if not expected:
        print(f"case {args.name}: nothing expected, so the case proves nothing")
        sys.exit(1)
    if not args.log.is_file():
        print(f"case {args.name}: no log {args.log}")
        sys.exit(1)
    lines = args.log.read_text(errors="replace").splitlines()

    # A run that fails for another reason, such as a compile error or a
    # crash, does not count: the testbench must have reached its verdict.
    problems = []
    if args.status == 0 and not args.zero_status:
        problems.append("the run passed")
    verdict = [line for line in lines if args.verdict in line]
    if not verdict:
        problems.append(f"no line with '{args.verdict}'")
    for text in expected:
        found = [line for line in lines if text in line]
        if found:
            print(f"case {args.name}: {found[0].strip()}")
        else:
            problems.append(f"no line with '{text}'")
    if problems:
        print(f"case {args.name}: NOT SHOWN: {'; '.join(problems)} (log {args.log})")
        sys.exit(1)
    print(f"case {args.name}: failed as expected (exit status {args.status}, {verdict[0].strip()})")


if __name__ == "__main__":
    main()
