#!/usr/bin/env python3
"""Faulty netlist copies for the scan and memory-test cases"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "DLL": ("D", "Q"), "DHL": ("D", "Q")}


def fail(text):
    print(f"netlist_case: {text}")
    sys.exit(1)


def plain(name):
    return name.lstrip("\\")


class Netlist:
    """Instances with the text span of every pin connection"""

    def __init__(self, path):
        self.text = path.read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            self.instances[plain(name)] = (master, self.pins(match.end()))

    # Read the connections from an instance's opening bracket to its close
    def pins(self, position):
        text = self.text
        pins = {}
        depth = 1
        while depth:
            character = text[position]
            if character == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if character == "." and depth == 1:
                pin = PIN.match(text, position)
                start = pin.end()
                end = start
                inner = 1
                while inner:
                    if text[end] == "\\":
                        while not text[end].isspace():
                            end += 1
                        continue
                    inner += {"(": 1, ")": -1}.get(text[end], 0)
                    end += 1
                pins[pin.group(1)] = [start, end - 1]
                position = end
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        return pins

    def net(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins:
            return None
        start, end = pins[pin]
        return self.text[start:end].strip()

    # Map each net to the instance pins that it reaches
    def loads(self):
        loads = {}
        for name, (master, pins) in self.instances.items():
            for pin in pins:
                loads.setdefault(self.net(name, pin), []).append((name, pin))
        return loads

    # Follow each chain from its scan input through buffers and latches
    def chains(self, count):
        loads = self.loads()
        chains = []
        for chain in range(count):
            cells = []
            net = f"scan_in[{chain}]"
            seen = set()
            while True:
                scan_loads = []
                pending = [net]
                while pending:
                    current = pending.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for name, pin in loads.get(current, []):
                        master = self.instances[name][0]
                        if master.startswith("SDFH") and pin == "SI":
                            scan_loads.append(name)
                        for prefix, (input_pin, output_pin) in PASS_THROUGH.items():
                            if master.startswith(prefix) and pin == input_pin:
                                pending.append(self.net(name, output_pin))
                if f"scan_out[{chain}]" in seen:
                    break
                if len(scan_loads) != 1:
                    fail(f"chain {chain}: {len(scan_loads)} scan cells follow {cells[-1] if cells else 'scan_in'}")
                cells.append(scan_loads[0])
                net = self.net(scan_loads[0], "QN")
            chains.append(cells)
        return chains

    def connect(self, edits, instance, pin, net):
        if instance not in self.instances or pin not in self.instances[instance][1]:
            fail(f"no pin {pin} on {instance}")
        start, end = self.instances[instance][1][pin]
        edits.append((start, end, net))
        before = self.net(instance, pin)
        if len(before) > 60 or len(net) > 60:
            before, net_text = f"{before[:28]} ... {before[-28:]}", f"{net[:28]} ... {net[-28:]}"
        else:
            net_text = net
        print(f"netlist_case: {instance} pin {pin}: {before} becomes {net_text}")

    def write(self, edits, path):
        text = self.text
        for start, end, net in sorted(edits, reverse=True):
            text = text[:start] + net + text[end:]
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"netlist_case: {len(edits)} connections changed in {path}")


def cell(chains, chain, position):
    if not 0 <= position < len(chains[chain]) - 1:
        fail(f"chain {chain} has no cell {position} with a cell after it")
    return chains[chain][position]


# The net of one macro pin, such as addr_in[3]
def macro_net(netlist, macro, pin):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    name, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
    if macro not in netlist.instances or name not in netlist.instances[macro][1]:
        fail(f"no pin {name} on {macro}")
    net = netlist.net(macro, name)
    if index is None:
        return net
    parts = [part.strip() for part in net.strip("{} ").split(",")] if net.startswith("{") else []
    if not 0 <= index < len(parts) or any(":" in part for part in parts):
        fail(f"{macro} pin {name} has no single-bit net {index}")
    return parts[len(parts) - 1 - index]


# Every load of a macro pin's net other than the macro, which is the bypass
# side of the split. A case ties them low to cut the bypass while the macro
# keeps its input.
def bypass_loads(netlist, macro, pin):
    net = macro_net(netlist, macro, pin)
    loads = [(instance, load) for instance, load in netlist.loads().get(net, [])
             if instance != macro and load not in OUTPUTS]
    if not loads:
        fail(f"{macro} {pin}: net {net} has no load beside the macro")
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--case", type=Path, help="scan case: an action and its chains and positions")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="tie a pin, or a bit such as wd_in[45], to a constant")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    netlist = Netlist(args.netlist)
    edits = []

    # Tie a pin, or one bit of a pin joined from single-bit nets, to a
    # constant
    if args.tie:
        instance, pin, value = args.tie
        if not re.fullmatch(r"\d+'[bdh][0-9a-fA-F]+", value):
            fail(f"'{value}' is not a sized constant")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit:
            pin, index = bit.group(1), int(bit.group(2))
            joined = netlist.net(instance, pin) if instance in netlist.instances else None
            if not joined or not joined.startswith("{"):
                fail(f"{instance} pin {pin} is not joined from single bits")
            parts = [part.strip() for part in joined.strip("{} ").split(",")]
            if not 0 <= index < len(parts) or any(":" in part for part in parts):
                fail(f"{instance} pin {pin} has no single-bit net {index}")
            parts[len(parts) - 1 - index] = value
            value = "{" + " , ".join(parts) + " }"
        netlist.connect(edits, instance, pin, value)

    # Read a scan case: prose, 'Expect:' lines, and one 'Action:' line that
    # names the change with its chains and positions
    if args.case:
        actions = [line[len("Action:"):].split() for line in args.case.read_text().splitlines()
                   if line.startswith("Action:")]
        if len(actions) != 1 or not actions[0]:
            fail(f"{args.case}: {len(actions)} 'Action:' lines, expected one")
        words = actions[0]
        if words[0] in ("bypass", "tap"):
            if words[0] == "bypass" and len(words) == 3:
                for instance, load in bypass_loads(netlist, *words[1:]):
                    netlist.connect(edits, instance, load, "1'b0")
            elif words[0] == "tap" and len(words) == 4:
                net = macro_net(netlist, *words[1:3])
                netlist.connect(edits, words[3], "D", net + " " if net.startswith("\\") else net)
            else:
                fail(f"{args.case}: action '{' '.join(words)}' not understood")
            netlist.write(edits, args.output)
            return
        action, numbers = words[0], [int(word) for word in words[1:]]
        chains = netlist.chains(args.chains)
        print(f"netlist_case: traced {args.chains} chains of {', '.join(str(len(c)) for c in chains)} cells")

        # cut a chain: one cell's scan input tied low
        if action == "break" and len(numbers) == 2:
            netlist.connect(edits, cell(chains, *numbers), "SI", "1'b0")

        # swap the scan inputs of two cells, in one chain or two
        elif action == "cross" and len(numbers) == 4:
            first = cell(chains, numbers[0], numbers[1])
            second = cell(chains, numbers[2], numbers[3])
            netlist.connect(edits, first, "SI", netlist.net(second, "SI"))
            netlist.connect(edits, second, "SI", netlist.net(first, "SI"))

        # Exchange two neighbouring cells: the second takes the first's scan
        # input, the first follows the second, and the next cell follows the
        # first.
        elif action == "exchange" and len(numbers) == 2:
            first = cell(chains, *numbers)
            second = cell(chains, numbers[0], numbers[1] + 1)
            after = cell(chains, numbers[0], numbers[1] + 2) if numbers[1] + 2 < len(chains[numbers[0]]) else None
            if after is None:
                fail("exchange needs a cell after the pair")
            netlist.connect(edits, second, "SI", netlist.net(first, "SI"))
            netlist.connect(edits, first, "SI", netlist.net(after, "SI"))
            netlist.connect(edits, after, "SI", netlist.net(second, "SI"))
        else:
            fail(f"{args.case}: action '{' '.join(words)}' not understood")

    if not edits:
        fail("nothing to change")
    netlist.write(edits, args.output)


if __name__ == "__main__":
    main()
