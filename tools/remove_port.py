#!/usr/bin/env python3
"""Herbarium-DQP: copy a flat netlist with one output port made a wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {port} is no port of {source}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")
    open(target, "w").write(text)
    print(f"remove_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
