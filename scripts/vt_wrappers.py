#!/usr/bin/env python3
"""Threshold-voltage wrappers for gate-level simulation"""

import argparse
import re
import sys
from pathlib import Path

MASTER = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R))\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        for match in MODULE.finditer(path.read_text()):
            name, ports, body = match.groups()
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            missing = [port for port in order if port not in directions]
            if missing:
                sys.exit(f"vt_wrappers: {path}: module {name} has ports {missing} without a direction")
            models[name] = [(port, directions[port]) for port in order]
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="RVT cell model files")
    parser.add_argument("--netlist", type=Path, nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Collect the models and the masters in use
    models = read_models(args.models)
    print(f"vt_wrappers: {len(models)} RVT models read")
    masters = set()
    for netlist in args.netlist:
        if not netlist.is_file():
            sys.exit(f"vt_wrappers: no netlist {netlist}")
        found = {match.group(1) for match in MASTER.finditer(netlist.read_text())}
        if not found:
            sys.exit(f"vt_wrappers: no ASAP7 cell found in {netlist}")
        masters |= found
    wrapped = sorted(master for master in masters if not master.endswith("_R"))
    unmodelled = sorted(master for master in masters if master.endswith("_R") and master not in models)

    # The kit has behavioural models for RVT cells only. Give each LVT and
    # SLVT master a module of its own that instantiates the RVT model, so the
    # models are read in place.
    lines = ["// Threshold-voltage wrappers, written by scripts/vt_wrappers.py", ""]
    for master in wrapped:
        base = re.sub(r"_(L|SL)$", "_R", master)
        if base not in models:
            unmodelled.append(master)
            continue
        ports = models[base]
        header = f" ({', '.join(port for port, _ in ports)})" if ports else ""
        lines.append(f"module {master}{header};")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} rvt_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    if unmodelled:
        sys.exit(f"vt_wrappers: no RVT model for {', '.join(sorted(unmodelled))}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"vt_wrappers: {len(masters)} masters in use, {len(wrapped)} wrapped into {args.output}")


if __name__ == "__main__":
    main()
