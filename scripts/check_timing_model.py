#!/usr/bin/env python3
"""Herbarium-DQP timing model against the flat netlist"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "mbist")

# Points of the check. Each clock slew is taken with each pair of input
# slew and output load, so that every check at an input is timed at three
# input slews and every arc to an output at three loads, both at three
# clock slews. All but the zero slew fall between the tables' own points,
# where the model interpolates.
CLOCK_SLEWS_PS = (0, 30, 120)
INPUT_SLEWS_PS = (0, 30, 120)
LOADS_FF = (10, 2, 20)
POINTS = [(clock, slew, load) for clock in CLOCK_SLEWS_PS for slew, load in zip(INPUT_SLEWS_PS, LOADS_FF)]

# A model figure may differ from the flat one by this much. Over the nine
# points the largest difference came out at 0.98 ps at SS, 0.88 at TT and
# 0.57 at FF, the same in both modes, on the arcs to the outputs, and within
# 0.5 ps on the checks at the inputs. It takes either sign between the
# tables' points, so interpolation is part of it. An output arc without the
# derate differs by 14 ps or more at FF.
TOLERANCE_PS = 2.0

FIGURES = ("setup_ps", "hold_ps", "arrival_max_ps", "arrival_min_ps")
LABELS = {"setup_ps": "setup", "hold_ps": "hold", "arrival_max_ps": "late", "arrival_min_ps": "early"}
POINT_FIELDS = ["clock_slew_ps", "input_slew_ps", "load_ff"]
HEADER = ["port", "direction"] + POINT_FIELDS + list(FIGURES)

# The hand-off constraints: what each session of the check keeps
BOTH = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
        "set_case_analysis", "set_input_delay", "set_output_delay", "set_false_path",
        "set_timing_derate"}
LEFT_OUT = {"current_design", "set_driving_cell", "set_max_delay"}
INSTANCE = "u_model"


class CheckError(Exception):
    pass


def check_constraints(path):
    """Split a mode's hand-off SDC into the flat and the model session's.

    Port delays count from the clock at its port, since the model has no
    register to refer to. Driving cells are left out, and each point of the
    check sets its own slews and loads. The resets' maximum delays ignore
    the clock tree, which the model cannot, and the model writes them as
    plain setup arcs, so both sessions time the resets against the clock
    instead.

    The model holds the design's derate in its checks and its arcs alike,
    so the model session times the instance without one, as a parent must:
    it keeps the derates of the whole design and sets the instance's own to
    1.0. The derates of single library cells and the case analysis on inner
    pins, which selects the memory test, apply to the flat netlist alone.
    """
    if not os.path.isfile(path):
        raise CheckError(f"no constraints {path}")
    text = open(path).read().replace("\\\n", " ")
    flat, model = [], []
    inner = 0
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in LEFT_OUT:
            continue
        if command not in BOTH:
            raise CheckError(f"{path}: cannot take '{command}' into the check")
        queries = set(re.findall(r"\[([A-Za-z_]+)\s", line))
        if command == "set_false_path" and not queries <= {"get_ports", "list"}:
            raise CheckError(f"{path}: only ports can be named on the model: {line[:120]}")
        if command == "set_case_analysis" and not queries <= {"get_ports", "get_pins", "list"}:
            raise CheckError(f"{path}: cannot hold this case on the model: {line[:120]}")
        line = re.sub(r"\s-reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if "-reference_pin" in line:
            raise CheckError(f"{path}: cannot read the reference pin in: {line[:120]}")
        flat.append(line)
        if command == "set_case_analysis" and "get_pins" in queries:
            inner += 1
        elif command != "set_timing_derate" or "[get_lib_cells" not in line:
            model.append(line)
    if not any(line.startswith("create_clock") for line in flat):
        raise CheckError(f"{path}: no clock")
    model += [f"set_timing_derate -{side} -cell_delay 1.0 [get_cells {INSTANCE}]" for side in ("early", "late")]
    return flat, model, inner


def model_wrapper(netlist, top):
    """Write a netlist with the block's ports and one instance of the model."""
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    declarations = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = line.startswith(f"module {top} ")
                continue
            if line.strip().startswith(("wire", "assign")) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                break
            if not line.strip().startswith(("input", "output", "inout")):
                continue
            match = re.fullmatch(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);\s*", line)
            if not match:
                raise CheckError(f"{netlist}: cannot read the port declaration '{line.strip()}'")
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        raise CheckError(f"{netlist}: no ports of module {top}")
    names = [name for _, _, name in declarations]
    lines = [f"// Generated by scripts/check_timing_model.py from {os.path.basename(netlist)}",
             f"module {top}_check ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} {INSTANCE} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(names)


def digest(paths, extra):
    """Hash the content of the inputs of a timing run."""
    total = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def point_text(point):
    clock, slew, load = point
    return f"clock {clock:g} ps, input {slew:g} ps, load {load:g} fF"


def run_timer(arguments, side, mode, corner, settings, out):
    """Time the ports at every point; return the path of the table."""
    log = out[:-len(".tsv")] + ".log"
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
    points = " ".join("{%g %g %g}" % point for point in POINTS)
    environment = dict(os.environ, PORT_TIMING_SIDE=side, PORT_TIMING_CORNER=corner,
                       PORT_TIMING_POINTS=points, PORT_TIMING_OUT=out, **settings)
    if arguments.threads:
        environment["PORT_TIMING_THREADS"] = str(arguments.threads)
    command = shlex.split(arguments.timer) + [script]
    print(f"{mode} {corner}: timing the {side} side, log {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {side} timing did not end within {arguments.timeout} s; see {log}")
    if result.returncode != 0:
        raise CheckError(f"the {side} timing stopped with status {result.returncode}; see {log}")
    if not os.path.isfile(out):
        raise CheckError(f"the {side} timing wrote no table; see {log}")
    return out


def read_ports(path):
    """Read a table of port figures at every point; any line not understood is an error.

    Returns {port: (direction, {point: figures})}, with no points for the
    clocks and for pins that the model lacks.
    """
    ports = {}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# port timing") or lines[1].split("\t") != HEADER:
        raise CheckError(f"{path}: no header")
    for number, line in enumerate(lines[2:], 3):
        if ended:
            raise CheckError(f"{path}:{number}: text after the end")
        match = re.fullmatch(r"# end, (\d+) ports at (\d+) points", line)
        if match:
            ended = True
            counted = sum(1 for port in ports.values() if port[0] in ("input", "output", "inout"))
            if int(match.group(1)) != counted or int(match.group(2)) != len(POINTS):
                raise CheckError(f"{path}: {counted} ports at {len(POINTS)} points read, the end line says "
                                 f"{match.group(1)} at {match.group(2)}")
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in ("input", "output", "inout", "clock", "absent"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        values = []
        for field in fields[2:]:
            if field == "-":
                values.append(None)
            elif re.fullmatch(r"-?\d+(\.\d+)?", field):
                values.append(float(field))
            else:
                raise CheckError(f"{path}:{number}: cannot read the figure '{field}'")
        name, direction = fields[0], fields[1]
        point, figures = tuple(values[:3]), tuple(values[3:])
        if direction in ("clock", "absent"):
            if name in ports or point != (None, None, None) or any(value is not None for value in figures):
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            ports[name] = (direction, {})
            continue
        if point not in POINTS:
            raise CheckError(f"{path}:{number}: {point_text(point) if None not in point else line} "
                             f"is no point of the check")
        entry = ports.setdefault(name, (direction, {}))
        if entry[0] != direction or point in entry[1]:
            raise CheckError(f"{path}:{number}: port {name} twice at one point, or with two directions")
        entry[1][point] = figures
    if not ended:
        raise CheckError(f"{path}: the table ends early")
    for name, (direction, figures) in ports.items():
        if direction not in ("clock", "absent") and len(figures) != len(POINTS):
            raise CheckError(f"{path}: port {name} at {len(figures)} of the {len(POINTS)} points")
    return ports


def compare(label, flat, model):
    """Print each port's largest differences; return the counts and the largest of all."""
    counts = {"ports": 0, "timed": 0, "mismatched": 0, "missing": 0}
    worst = (0.0, "")
    for name in sorted(set(flat) | set(model)):
        counts["ports"] += 1
        heading = f"{label} {name + ':':<21}"
        if name not in model or model[name][0] == "absent":
            counts["missing"] += 1
            print(f"{heading} MISSING PORT: the model has no such pin")
            continue
        if name not in flat:
            counts["missing"] += 1
            print(f"{heading} EXTRA PORT: the netlist has no such port")
            continue
        direction, model_direction = flat[name][0], model[name][0]
        if direction == "clock" and model_direction == "clock":
            print(f"{heading} clock")
            continue
        if direction != model_direction:
            counts["mismatched"] += 1
            print(f"{heading} MISMATCH: {direction} in the netlist, {model_direction} in the model")
            continue

        # Each figure at the point where the two sides differ most
        words, faults = [], []
        for index, figure in enumerate(FIGURES):
            kind = LABELS[figure]
            pairs = [(point, flat[name][1][point][index], model[name][1][point][index]) for point in POINTS]
            if all(flat_value is None and model_value is None for _, flat_value, model_value in pairs):
                continue
            lacking = [point for point, flat_value, model_value in pairs
                       if model_value is None and flat_value is not None]
            surplus = [point for point, flat_value, model_value in pairs
                       if flat_value is None and model_value is not None]
            if lacking:
                faults.append(f"MISSING ARC: no {kind} figure in the model at {point_text(lacking[0])}")
            if surplus:
                faults.append(f"EXTRA ARC: {kind} figure in the model only at {point_text(surplus[0])}")
            timed = [(model_value - flat_value, point, flat_value, model_value)
                     for point, flat_value, model_value in pairs
                     if flat_value is not None and model_value is not None]
            if not timed:
                words.append(f"{kind} -")
                continue
            difference, point, flat_value, model_value = max(timed, key=lambda item: abs(item[0]))
            words.append(f"{kind} {flat_value:.2f}/{model_value:.2f}")
            if abs(difference) > worst[0]:
                worst = (abs(difference), f"{name} {kind}, {point_text(point)}")
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"MISMATCH: {kind} differs by {difference:+.2f} ps at {point_text(point)}")
        if words:
            counts["timed"] += 1
        if any(fault.startswith("MISSING") or fault.startswith("EXTRA") for fault in faults):
            counts["missing"] += 1
        elif faults:
            counts["mismatched"] += 1
        verdict = "; ".join(faults) if faults else ("ok" if words else "untimed in both")
        print(f"{heading} {direction:<6} {'  '.join(words)}  {verdict}", flush=True)
    return counts, worst


def check_corner(arguments, mode, corner, files, model_path):
    """Time one mode at one corner on both sides; return the tables."""
    label = f"{mode} {corner}"
    flat_out = os.path.join(arguments.flat_out or arguments.out, mode, f"flat_{corner}.tsv")
    script_dir = os.path.dirname(os.path.abspath(__file__))
    inputs = [files["netlist"], files["spef"], files["flat.sdc"], os.path.join(script_dir, "port_timing.tcl"),
              "flow/load.tcl", "flow/settings.tcl"]
    if os.environ.get("FLOW_TOOL_OPTIONS"):
        inputs.append(os.environ["FLOW_TOOL_OPTIONS"])
    stamp = digest(inputs, f"{corner} {arguments.timer} {POINTS}")
    stamp_path = flat_out + ".sha"
    if os.path.isfile(flat_out) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        print(f"{label}: the flat side is unchanged, reading {flat_out}", flush=True)
    else:
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        run_timer(arguments, "flat", mode, corner, {
            "FLOW_NETLIST": files["netlist"], "PORT_TIMING_SPEF": files["spef"],
            "PORT_TIMING_SDC": files["flat.sdc"]}, flat_out)
        with open(stamp_path, "w") as handle:
            handle.write(stamp)
    flat = read_ports(flat_out)
    if not os.path.isfile(model_path):
        raise CheckError(f"no model {model_path}")
    model_out = os.path.join(arguments.out, mode, f"model_{corner}.tsv")
    run_timer(arguments, "model", mode, corner, {
        "PORT_TIMING_MODEL": model_path, "PORT_TIMING_WRAPPER": files["wrapper"],
        "PORT_TIMING_WRAPPER_TOP": f"{arguments.top}_check", "PORT_TIMING_SDC": files["model.sdc"]},
        model_out)
    return flat, read_ports(model_out)


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", action="append", help="mode whose hand-off SDC times both sides; "
                        f"default: {' '.join(MODES)}")
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("--flat-out", help="folder that keeps the flat side's tables; default --out")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: every corner")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="a model to check in place of the corner's view")
    parser.add_argument("--threads", type=int, help="threads of each timing run; default the flow's")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timing run")
    arguments = parser.parse_args()
    corners = arguments.corner or list(CORNERS)
    modes = arguments.mode or list(MODES)
    models = {corner: os.path.join(arguments.views, f"{arguments.top}_{corner}.lib") for corner in corners}
    for item in arguments.model:
        corner, _, path = item.partition("=")
        if corner not in models or not path:
            parser.error(f"--model {item}: name one of the corners checked, as CORNER=LIB")
        models[corner] = path
    print(f"timing model check, modes {' '.join(modes)}, corners {' '.join(corners)}, "
          f"tolerance {TOLERANCE_PS} ps", flush=True)
    print(f"points: clock slews {', '.join(map(str, CLOCK_SLEWS_PS))} ps, each with the input slew and load "
          f"pairs {', '.join(f'{slew} ps and {load} fF' for slew, load in zip(INPUT_SLEWS_PS, LOADS_FF))}",
          flush=True)

    # Constraints of each mode and the model's netlist
    files = {"netlist": os.path.join(arguments.views, f"{arguments.top}.v"),
             "spef": os.path.join(arguments.views, f"{arguments.top}.spef")}
    constraints = {}
    try:
        wrapper, port_count = model_wrapper(files["netlist"], arguments.top)
        if not os.path.isfile(files["spef"]):
            raise CheckError(f"no parasitics {files['spef']}")
        for mode in modes:
            constraints[mode] = check_constraints(os.path.join(arguments.views, f"{arguments.top}_{mode}.sdc"))
    except CheckError as error:
        print(f"timing model: CANNOT RUN: {error}")
        sys.exit(2)
    os.makedirs(arguments.out, exist_ok=True)
    files["wrapper"] = os.path.join(arguments.out, "model_check.v")
    with open(files["wrapper"], "w") as handle:
        handle.write(wrapper)
    print(f"model netlist: {port_count} port declarations", flush=True)

    # Time each mode at each corner on both sides and compare port by port
    failed, results = [], []
    for mode in modes:
        flat_lines, model_lines, inner = constraints[mode]
        for folder in {os.path.join(arguments.out, mode), os.path.join(arguments.flat_out or arguments.out, mode)}:
            os.makedirs(folder, exist_ok=True)
        mode_files = dict(files)
        for name, text in (("flat.sdc", flat_lines), ("model.sdc", model_lines)):
            mode_files[name] = os.path.join(arguments.out, mode, name)
            with open(mode_files[name], "w") as handle:
                handle.write(f"# Generated by scripts/check_timing_model.py from {arguments.top}_{mode}.sdc\n")
                handle.write("\n".join(text) + "\n")
        print(f"{mode}: {len(flat_lines)} commands on the netlist, {len(model_lines)} on the model, "
              f"{inner} case analysis on inner pins on the netlist alone", flush=True)
        for corner in corners:
            label = f"{mode} {corner}"
            try:
                flat, model = check_corner(arguments, mode, corner, mode_files, models[corner])
            except CheckError as error:
                print(f"{label}: CANNOT TIME: {error}", flush=True)
                failed.append((label, "not timed"))
                continue
            counts, worst = compare(label, flat, model)
            print(f"{label}: {counts['ports']} ports, {counts['timed']} timed, {counts['mismatched']} mismatched, "
                  f"{counts['missing']} with a missing port or arc, largest difference {worst[0]:.2f} ps "
                  f"({worst[1] or 'none'})", flush=True)
            results.append((label, worst))
            if not counts["timed"]:
                failed.append((label, "no port timed"))
            elif counts["mismatched"] or counts["missing"]:
                failed.append((label, f"{counts['mismatched']} mismatched, {counts['missing']} missing"))

    # Largest differences, then the verdict
    for label, worst in results:
        print(f"largest difference {label}: {worst[0]:.2f} ps ({worst[1] or 'none'})")
    seconds = time.monotonic() - started
    if failed:
        reasons = ", ".join(f"{label} {reason}" for label, reason in failed)
        print(f"timing model: FAIL ({reasons}) after {seconds:.0f} s")
        sys.exit(2 if any(reason == "not timed" for _, reason in failed) else 1)
    print(f"timing model: PASS ({len(modes)} modes, {len(corners)} corners, {len(POINTS)} points, "
          f"{seconds:.0f} s)")


if __name__ == "__main__":
    main()
