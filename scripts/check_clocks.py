#!/usr/bin/env python3
"""Herbarium-DQP clock skew and macro lead check."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("SS", "TT", "FF")

# Port registers may stand this far from their clock's mean arrival: the
# larger of a share of the period and a floor, as sign-off holds ASAP7
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0

# Each macro's clock leads the registers that drive its inputs by this much
LEAD_PS = (30.0, 90.0)


class ParseError(Exception):
    pass


def read_settings(paths):
    """Read the plain 'set NAME VALUE' lines that this check needs, the last
    file that sets a value giving it."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.fullmatch(r"set (\w+) \{?([^{}]*?)\}?\s*", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("macro_masters", "macro_clock_pin"):
        if name not in settings:
            raise ParseError(f"{', '.join(paths)}: no setting {name}")
    return settings


def measure(arguments, settings, corner):
    """Run the timer at one corner; return the path of its arrivals."""
    out = os.path.join(arguments.out, f"arrivals_{corner}.tsv")
    log = os.path.join(arguments.out, f"arrivals_{corner}.log")
    environment = dict(os.environ, CLOCKS_CORNER=corner, CLOCKS_DEF=arguments.design_def,
                       CLOCKS_SDC=arguments.sdc, CLOCKS_OUT=out,
                       CLOCKS_MACROS=settings["macro_masters"],
                       CLOCKS_MACRO_PIN=settings["macro_clock_pin"])
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode != 0:
        raise ParseError(f"the timer stopped with status {result.returncode} at {corner}; see {log}")
    return out


def read_arrivals(path):
    """Read one corner's arrivals; any line that is not understood is an error."""
    found = {"corner": None, "clocks": {}, "registers": [], "macros": [], "complete": False}
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "corner" and len(words) == 2:
                found["corner"] = words[1]
            elif words[0] == "clock" and len(words) == 3:
                found["clocks"][words[1]] = float(words[2])
            elif words[0] == "register" and len(words) == 5 and words[4] in ("port", "core"):
                found["registers"].append((words[1], words[2], float(words[3]), words[4] == "port"))
            elif words[0] == "macro" and len(words) == 5:
                clock = None if words[2] == "-" else float(words[2])
                drivers = None if words[3] == "-" else float(words[3])
                found["macros"].append((words[1], clock, drivers, int(words[4])))
            elif words == ["end"]:
                found["complete"] = True
            else:
                raise ParseError(f"{where}: cannot read '{line.strip()}'")
        except ValueError:
            raise ParseError(f"{where}: not a number in '{line.strip()}'")
    if not found["complete"] or found["corner"] is None:
        raise ParseError(f"{path}: the file ends early")
    if not found["clocks"] or not found["registers"] or not found["macros"]:
        raise ParseError(f"{path}: no clock, register or macro was measured")
    return found


def judge(found):
    """Print one corner's tables; return the number of failures."""
    corner, failures = found["corner"], 0
    print(f"check_clocks: corner {corner}")
    print(f"  {'clock':10} {'sinks':>6} {'mean_ps':>8} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8}"
          f" {'port_regs':>9} {'port_off_ps':>11} {'bar_ps':>7}  result")
    for clock, period in found["clocks"].items():
        times = [(time, name, port) for name_clock, name, time, port in found["registers"]
                 if name_clock == clock]
        if not times:
            print(f"  {clock:10} no register measured: FAIL")
            failures += 1
            continue
        mean = statistics.mean(time for time, _, _ in times)
        low, high = min(times)[0], max(times)[0]
        ports = [(abs(time - mean), name) for time, name, port in times if port]
        bar = max(PORT_SHARE * period, PORT_FLOOR_PS)
        worst, name = max(ports) if ports else (0.0, "")
        result = "ok" if worst <= bar else f"FAIL ({name})"
        failures += worst > bar
        print(f"  {clock:10} {len(times):6} {mean:8.1f} {low:8.1f} {high:8.1f} {high - low:8.1f}"
              f" {len(ports):9} {worst:11.1f} {bar:7.1f}  {result}")
    print(f"  {'macro':44} {'clock_ps':>9} {'drivers_ps':>10} {'lead_ps':>8}  result")
    for name, clock, drivers, count in found["macros"]:
        if clock is None or drivers is None:
            print(f"  {name:44} {'-':>9} {'-':>10} {'-':>8}  FAIL (no clock or no driving register)")
            failures += 1
            continue
        lead = drivers - clock
        good = LEAD_PS[0] <= lead <= LEAD_PS[1]
        failures += not good
        print(f"  {name:44} {clock:9.1f} {drivers:10.1f} {lead:8.1f}  "
              + ("ok" if good else f"FAIL (outside {LEAD_PS[0]:.0f} to {LEAD_PS[1]:.0f})"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design_def", help="routed DEF to measure")
    parser.add_argument("--settings", action="append")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/flow/clocks", help="folder for arrivals and logs")
    parser.add_argument("--arrivals", nargs="+", help="judge these arrival files instead of measuring")
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()
    try:
        if arguments.arrivals:
            paths = arguments.arrivals
        else:
            if not arguments.design_def or not os.path.exists(arguments.design_def):
                raise ParseError(f"no DEF to measure: {arguments.design_def}")
            if "FLOW_HOME" not in os.environ:
                raise ParseError("FLOW_HOME is not set, so the kit cannot be found")
            settings = read_settings(arguments.settings or ["flow/settings.tcl"])
            os.makedirs(arguments.out, exist_ok=True)
            print(f"check_clocks: measuring {arguments.design_def} at {', '.join(CORNERS)}")
            with ThreadPoolExecutor(len(CORNERS)) as pool:
                paths = list(pool.map(lambda corner: measure(arguments, settings, corner), CORNERS))
        results = [read_arrivals(path) for path in paths]
        if not arguments.arrivals:
            measured = [found["corner"] for found in results]
            if sorted(measured) != sorted(CORNERS):
                raise ParseError(f"corners measured: {measured}")
    except (ParseError, OSError, subprocess.SubprocessError) as error:
        print(f"check_clocks: cannot check: {error}")
        return 2
    failures = sum(judge(found) for found in results)
    if failures:
        print(f"check_clocks: {failures} items failed")
        return 1
    print(f"check_clocks: all items passed at {len(results)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
