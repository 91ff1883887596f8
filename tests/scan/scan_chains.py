#!/usr/bin/env python3
"""Scan chain table for the shift testbench"""

import argparse
import re
import sys
from pathlib import Path

HEADER = "chain length lockups first last"
ROW = re.compile(r"^(\d+) (\d+) (\d+) (\S+) (\S+)$")
SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(text):
    print(f"scan_chains: {text}")
    sys.exit(1)


def read_report(path, chains):
    if not path.is_file():
        fail(f"no scan report {path}")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != HEADER:
        fail(f"{path}: first line is not '{HEADER}'")
    rows = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line}")
        chain, length, lockups = (int(field) for field in match.groups()[:3])
        if chain in rows:
            fail(f"{path}: chain {chain} listed twice")
        if length < 1:
            fail(f"{path}: chain {chain} has length {length}")
        rows[chain] = (length, lockups, match.group(4), match.group(5))
    if sorted(rows) != list(range(chains)):
        fail(f"{path}: chains {sorted(rows)} listed, expected 0 to {chains - 1}")
    return [rows[chain] for chain in range(chains)]


# Refer to an instance of the netlist from the testbench
def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}.QN"
    return f"dut.\\{name} .QN"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Read the report and find its end cells in the netlist
    rows = read_report(args.report, args.chains)
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    cells = {match.group(2).lstrip("\\"): match.group(1) for match in SCAN_CELL.finditer(args.netlist.read_text())}
    print(f"scan_chains: {args.report} lists {args.chains} chains of {sum(row[0] for row in rows)} scan cells; "
          f"{args.netlist} has {len(cells)} scan cells")
    for chain, (length, lockups, first, last) in enumerate(rows):
        for end in (first, last):
            if end not in cells:
                fail(f"chain {chain}: end cell {end} is not a scan cell of {args.netlist}")
        print(f"scan_chains: chain {chain:2d}: {length} cells, {lockups} lockup latches, {first} to {last}")
    if sum(row[0] for row in rows) != len(cells):
        print(f"scan_chains: note: the netlist has {len(cells) - sum(row[0] for row in rows)} scan cells "
              "more than the chains hold")

    # Write the table as testbench source
    lengths = ", ".join(str(row[0]) for row in rows)
    lockups = ", ".join(str(row[1]) for row in rows)
    text = [
        f"// Scan chains, written by tests/scan/scan_chains.py from {args.report}",
        "",
        f"localparam int CHAINS = {args.chains};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam int CHAIN_LOCKUPS [CHAINS] = '{{{lockups}}};",
        "string first_cell [CHAINS] = '{" + ", ".join(f'"{row[2]}"' for row in rows) + "};",
        "string last_cell [CHAINS] = '{" + ", ".join(f'"{row[3]}"' for row in rows) + "};",
        "wire [CHAINS-1:0] first_qn;",
        "wire [CHAINS-1:0] last_qn;",
    ]
    for chain, row in enumerate(rows):
        text.append(f"assign first_qn[{chain}] = {reference(row[2])};")
        text.append(f"assign last_qn[{chain}] = {reference(row[3])};")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text) + "\n")
    print(f"scan_chains: wrote {args.output}")


if __name__ == "__main__":
    main()
