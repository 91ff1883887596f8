#!/usr/bin/env python3
"""Macro pin faults for the scan capture testbench"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
LOADABLE = re.compile(r"altos_dff\w*\s*\(\s*int_fwire_IQN\s*,\s*notifier\s*,\s*delayed_CLK\s*,\s*int_fwire_d\b")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
MACRO_PINS = ("addr_in", "ce_in", "we_in")
ARMED = {"check": 1, "expect_even": 0, "expect_odd": 0, "bist_fail": 0}
BIST_REGISTER = "u_mbist.bist"


class NetlistError(Exception):
    pass


def fail(text):
    print(f"capture_faults: {text}")
    sys.exit(1)


# Read the kit's cell models: pin directions, and whether the cell stores
# state in a flip-flop (loadable through int_fwire_d) or a latch
def read_cell_models(paths):
    models = {}
    for path in paths:
        for match in MODULE.finditer(Path(path).read_text()):
            name, _, body = match.groups()
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if "altos_dff" in body:
                kind = "flop" if LOADABLE.search(body) else "unloadable"
            elif "altos_latch" in body:
                kind = "latch"
            else:
                kind = "logic"
            models[name] = (directions, kind)
    return models


def read_macro_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            ports = {port.group(4): port.group(1) for port in ANSI_PORT.finditer(match.group(2))}
            if ports:
                models[match.group(1)] = ports
    return models


class Netlist:
    """One flat module as bit nets with their driver and loads"""

    def __init__(self, path, cell_models, macro_models):
        self.path = Path(path)
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parse(TOKEN.findall(self.path.read_text()))
        self.connect(cell_models, macro_models)

    def bits(self, name, msb=None, lsb=None):
        if name not in self.widths:
            raise NetlistError(f"{self.path}: net {name} is not declared")
        bounds = self.widths[name]
        if bounds is None:
            if msb is not None:
                raise NetlistError(f"{self.path}: scalar {name} is indexed")
            return [name]
        if msb is None:
            msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self, tokens):
        position = 0

        def expect(text):
            nonlocal position
            if tokens[position] != text:
                raise NetlistError(f"{self.path}: '{text}' expected, '{tokens[position]}' found "
                                   f"at token {position}")
            position += 1

        # Expand one connection into bit nets, most significant first
        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                nets = []
                while True:
                    nets += expression()
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return nets
            constant = re.fullmatch(r"(\d+)'[bB]([01]+)", token)
            if constant:
                position += 1
                width = int(constant.group(1))
                return [f"1'b{digit}" for digit in constant.group(2).rjust(width, "0")[-width:]]
            if token[0] == "\\" or IDENTIFIER.fullmatch(token):
                position += 1
                if tokens[position] != "[":
                    return self.bits(token)
                msb = lsb = int(tokens[position + 1])
                position += 2
                if tokens[position] == ":":
                    lsb = int(tokens[position + 1])
                    position += 2
                expect("]")
                return self.bits(token, msb, lsb)
            raise NetlistError(f"{self.path}: connection '{token}' not understood at token {position}")

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        if position == len(tokens):
            raise NetlistError(f"{self.path}: no module")
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    expect("[")
                    position += 3
                    expect("]")
                while True:
                    self.widths[tokens[position]] = bounds
                    if token != "wire":
                        self.ports[tokens[position]] = token
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if token == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read")
            master, name = token, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            self.instances[name] = (master, pins)
        raise NetlistError(f"{self.path}: no endmodule")

    def connect(self, cell_models, macro_models):
        self.kinds = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            base = re.sub(r"_(L|SL)$", "_R", master)
            if base in cell_models:
                directions, kind = cell_models[base]
            elif master in macro_models:
                directions, kind = macro_models[master], "macro"
            else:
                raise NetlistError(f"{self.path}: no model of {master} ({name})")
            if kind == "unloadable":
                raise NetlistError(f"{self.path}: flip-flop {master} ({name}) has no int_fwire_d to load")
            self.kinds[name] = kind
            for pin, nets in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{self.path}: {master} has no pin {pin} ({name})")
                for index, net in enumerate(reversed(nets)):
                    if directions[pin] == "output":
                        if net in self.driver:
                            raise NetlistError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port, direction in self.ports.items():
            for net in self.bits(port):
                if direction == "input":
                    self.driver[net] = (None, port, 0)
                else:
                    self.loads.setdefault(net, []).append((None, port, 0))

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin, index=0):
        nets = self.instances[instance][1][pin]
        return nets[len(nets) - 1 - index]

    def outputs(self, instance):
        return [net for nets in self.instances[instance][1].values() for net in nets
                if self.driver.get(net, (None,))[0] == instance]

    def pass_through(self, instance):
        return instance is not None and PASS_THROUGH.match(self.master(instance)) and \
            set(self.instances[instance][1]) == {"A", "Y"}

    # Loads of a net, followed through buffers and inverters
    def end_loads(self, net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin, index in self.loads.get(current, []):
                if self.pass_through(instance):
                    pending.append(self.net(instance, "Y"))
                else:
                    found.append((instance, pin, index))
        return found


def plain(name):
    return name.lstrip("\\")


def reference(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


# The macro pin's net, traced back through buffers and inverters to the
# first cell with more than one input
def fault_net(netlist, macro, pin, index):
    net = netlist.net(macro, pin, index)
    while True:
        instance = netlist.driver.get(net, (None,))[0]
        if not netlist.pass_through(instance):
            return net, instance
        net = netlist.net(instance, "A")


# Follow the fault net through logic. Every path must stop at the macro's
# own read-data multiplexer, the cells that also take the macro's read data;
# a path to any register, latch, port or other macro pin would let the
# fault reach scan cells past the bypass.
def fault_cone(netlist, macro, pin, index, net, read_mux):
    own_pin = (macro, pin, index)
    reached = set()
    stray = []
    seen = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for load in netlist.loads.get(current, []):
            instance = load[0]
            if load == own_pin:
                continue
            if instance in read_mux:
                reached.add(instance)
            elif instance is None or netlist.kinds[instance] != "logic":
                stray.append(load)
            else:
                for output in netlist.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
    return reached, stray


# Field positions of the memory-test broadcast, from its packed struct
def read_bist_bus(path):
    match = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*bist_bus_t\s*;", path.read_text(), re.S)
    if not match:
        fail(f"{path}: no bist_bus_t")
    fields = []
    for field in re.finditer(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", match.group(1)):
        msb, lsb, name = field.groups()
        fields.append((name, int(msb) - int(lsb) + 1 if msb else 1))
    positions = {}
    bit = sum(width for _, width in fields)
    for name, width in fields:
        bit -= width
        positions[name] = (bit, width)
    return positions, sum(width for _, width in fields)


def read_report(path):
    if not path.is_file():
        fail(f"no scan report {path}")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["chain", "length", "lockups", "first", "last"]:
        fail(f"{path}: header line not found")
    try:
        return sum(int(line[1]) for line in lines[1:])
    except (IndexError, ValueError):
        fail(f"{path}: line not understood")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="scan chain report")
    parser.add_argument("--cells", type=Path, nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="macro models")
    parser.add_argument("--package", type=Path, required=True, help="package with bist_bus_t")
    parser.add_argument("--expect-macros", type=int, default=22)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Read the models, the netlist and the chain report
    for path in [args.netlist] + args.cells + args.macros:
        if not path.is_file():
            fail(f"no file {path}")
    try:
        cell_models = read_cell_models(args.cells)
        macro_models = read_macro_models(args.macros)
        netlist = Netlist(args.netlist, cell_models, macro_models)
    except NetlistError as error:
        fail(str(error))
    chained = read_report(args.report)
    macros = sorted(name for name, kind in netlist.kinds.items() if kind == "macro")
    flops = sorted(name for name, kind in netlist.kinds.items() if kind == "flop")
    scan_cells = [name for name in flops if "SI" in netlist.instances[name][1]]
    other_flops = [name for name in flops if "SI" not in netlist.instances[name][1]]
    print(f"capture_faults: {args.netlist}: {len(netlist.instances)} instances, {len(macros)} macros, "
          f"{len(scan_cells)} scan cells, {len(other_flops)} other flip-flops")
    if len(macros) != args.expect_macros:
        fail(f"{len(macros)} macros found, expected {args.expect_macros}")
    if len(scan_cells) != chained:
        fail(f"{len(scan_cells)} scan cells in the netlist, {chained} in the chains of {args.report}")

    # Find each pin's fault net and check where the fault can go
    faults = []
    errors = 0
    for macro in macros:
        master, pins = netlist.instances[macro]
        read_mux = {load[0] for net in pins["rd_out"] for load in netlist.end_loads(net)}
        for pin in MACRO_PINS:
            if pin not in pins:
                fail(f"{macro} ({master}) has no pin {pin}")
            width = len(pins[pin])
            for index in range(width):
                label = f"{plain(macro)} {pin}" + (f"[{index}]" if width > 1 else "")
                net, driver = fault_net(netlist, macro, pin, index)
                if driver is None or netlist.kinds[driver] != "logic":
                    print(f"capture_faults: ERROR {label}: driven by {driver or 'port'} {net}, not by logic")
                    errors += 1
                    continue
                reached, stray = fault_cone(netlist, macro, pin, index, net, read_mux)
                for instance, load_pin, _ in stray:
                    print(f"capture_faults: ERROR {label}: fault net {plain(net)} reaches "
                          f"{plain(instance) if instance else 'port'} {load_pin} past the read-data multiplexer")
                    errors += 1
                if not reached:
                    print(f"capture_faults: NOTE {label}: fault net {plain(net)} reaches no read-data "
                          "multiplexer, so the capture cannot observe it")
                loads = len(netlist.loads.get(net, []))
                print(f"capture_faults: {label}: net {plain(net)} from {netlist.master(driver)}, "
                      f"{loads} loads, {len(reached)} read-data multiplexer cells")
                faults.append((plain(macro), pin + (f"[{index}]" if width > 1 else ""), net))
    if errors:
        fail(f"fault nets reach scan cells other than through the bypass at {errors} of their loads")

    # Find each wrapper's comparator registers, which the testbench arms in
    # directed patterns. The cells drive QN only, so a register that holds
    # one is loaded with zero.
    armed = []
    for macro in macros:
        wrapper = plain(macro).rsplit(".", 1)[0]
        for register, value in ARMED.items():
            pattern = re.compile(re.escape(f"{wrapper}.{register}") + r"\$")
            found = [position for position, name in enumerate(flops) if pattern.match(plain(name))]
            if len(found) != 1:
                fail(f"{len(found)} registers {wrapper}.{register} found, expected one")
            armed.append((found[0], 1 - value))
    print(f"capture_faults: {len(armed)} comparator registers of {len(macros)} wrappers to arm")

    # Directed patterns: the broadcast selects the test side with the test
    # data low, and a one walks over the address, write enable and enable,
    # after a pattern with all of them low. With the comparators armed, each
    # wrapper's fail register then sees exactly the walking pin.
    fields, width = read_bist_bus(args.package)
    for name in ("en", "ce", "we", "addr"):
        if name not in fields:
            fail(f"{args.package}: bist_bus_t has no field {name}")
    bus = []
    for bit in range(width):
        pattern = re.compile(re.escape(f"{BIST_REGISTER}[{bit}]") + r"\$")
        found = [position for position, name in enumerate(flops) if pattern.match(plain(name))]
        if len(found) != 1:
            fail(f"{len(found)} registers {BIST_REGISTER}[{bit}] found, expected one")
        bus.append(found[0])
    walking = [[]] + [[fields["addr"][0] + bit] for bit in range(fields["addr"][1])] + \
        [[fields["we"][0]], [fields["ce"][0]]]
    directed = []
    for ones in walking:
        values = [1 if bit == fields["en"][0] or bit in ones else 0 for bit in range(width)]
        directed.append([1 - value for value in values])
    print(f"capture_faults: {len(directed)} directed patterns on the {width} bits of {BIST_REGISTER}")

    # Write the testbench include
    lines = [
        f"// Macro pin faults, written by tests/scan/capture_faults.py from {args.netlist}",
        "",
        f"localparam int MACROS = {len(macros)};",
        f"localparam int FAULTS = {len(faults)};",
        f"localparam int SCAN_CELLS = {len(scan_cells)};",
        f"localparam int FLOPS = {len(flops)};",
        "",
        "string fault_macro [FAULTS] = '{" + ", ".join(f'"{macro}"' for macro, _, _ in faults) + "};",
        "string fault_pin [FAULTS] = '{" + ", ".join(f'"{pin}"' for _, pin, _ in faults) + "};",
        "string scan_name [SCAN_CELLS] = '{" + ", ".join(f'"{plain(name)}"' for name in scan_cells) + "};",
        "",
        "// captured state, and the value that each scan cell is about to take",
        "wire [SCAN_CELLS-1:0] scan_state;",
        "wire [SCAN_CELLS-1:0] scan_next;",
        "wire [FAULTS-1:0] fault_good;",
        "logic [FLOPS-1:0] load_state;",
        "logic [FAULTS-1:0] fault_value;",
        "",
        "// comparator registers and their armed value at QN",
        f"localparam int ARMED = {len(armed)};",
        "int armed_flop [ARMED] = '{" + ", ".join(str(position) for position, _ in armed) + "};",
        "logic armed_value [ARMED] = '{" + ", ".join(f"1'b{value}" for _, value in armed) + "};",
        "",
        "// directed patterns: the broadcast register's value at QN, one row a pattern",
        f"localparam int DIRECTED = {len(directed)};",
        f"localparam int BUS_BITS = {width};",
        "int bus_flop [BUS_BITS] = '{" + ", ".join(str(position) for position in bus) + "};",
        "logic [BUS_BITS-1:0] bus_value [DIRECTED] = '{" +
        ", ".join(f"{width}'b" + "".join(str(value) for value in reversed(row)) for row in directed) + "};",
    ]
    state = {}
    for name in flops:
        inner = "" if netlist.master(name).endswith("_R") else "rvt_cell."
        state[name] = f"{reference(name)}.{inner}int_fwire_d"
    for position, name in enumerate(scan_cells):
        lines.append(f"assign scan_state[{position}] = {reference(name)}.QN;")
        lines.append(f"assign scan_next[{position}] = {state[name]};")
    for position, (_, _, net) in enumerate(faults):
        lines.append(f"assign fault_good[{position}] = {reference(net)};")

    lines += ["", "// hold every flip-flop's next state at load_state", "task automatic force_state();"]
    lines += [f"  force {state[name]} = load_state[{position}];" for position, name in enumerate(flops)]
    lines += ["endtask", "", "task automatic release_state();"]
    lines += [f"  release {state[name]};" for name in flops]
    lines += ["endtask", "", "// invert or free one fault net", "task automatic force_fault(int fault);",
              "  case (fault)"]
    lines += [f"    {position}: force {reference(net)} = ~fault_value[{position}];"
              for position, (_, _, net) in enumerate(faults)]
    lines += ["  endcase", "endtask", "", "task automatic release_fault(int fault);", "  case (fault)"]
    lines += [f"    {position}: release {reference(net)};" for position, (_, _, net) in enumerate(faults)]
    lines += ["  endcase", "endtask"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"capture_faults: {len(faults)} pins of {len(macros)} macros, {len(flops)} flip-flops loaded, "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
