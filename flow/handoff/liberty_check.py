#!/usr/bin/env python3
"""Hand-off check of the slow and fast timing models.

- Each model's pins are the netlist's ports, with the same directions, and
  every pin has a capacitance above 0.
- Every output has a clock-to-output arc; every input that is no clock and is
  not held by case analysis has a setup arc, and a hold arc unless the SDC
  removes its hold check (rst_n in func).
- VDD and VSS are pg_pins, not signal pins.
- Each output's clock-to-output at the smallest load is larger in the slow
  model than in the fast one: a fast model that took the slow corner's
  delays fails here.

The figures of a few ports are printed for the hand-off notes. A model that
can't be read fails.
"""
import argparse
import os
import re
import sys

# The shared parser is imported from this folder; no bytecode is left in it
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_check import CheckError, netlist_ports  # noqa: E402

SHOWN_INPUTS = ("in_valid", "in_data[0]", "ring_si", "rst_n", "scan_in[0]")
SHOWN_OUTPUTS = ("out_valid", "out_data[0]", "ring_so", "scan_out[0]")


def read_model(path):
    """{pin: {"direction", "capacitance", "clock", "arcs": [(related, type, [values])]}}"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"model {path} can't be read: {error.strerror}")
    if not re.match(r"\s*library\s*\(", text):
        raise CheckError(f"{path} is no Liberty library")
    pins = {}
    starts = [match for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE)]
    if not starts:
        raise CheckError(f"{path} has no pin")
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)\s*;", body)
        if not direction or not capacitance:
            raise CheckError(f"{path}: pin {match.group(1)} has no direction or no capacitance")
        arcs = []
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not kind:
                raise CheckError(f"{path}: pin {match.group(1)} has a timing group without a type")
            values = []
            for group in re.findall(r'values\("([^"]+)"\)', timing):
                values.append([float(value) for value in group.split(",")])
            arcs.append((related.group(1) if related else None, kind.group(1), values))
        pins[match.group(1)] = {
            "direction": direction.group(1).upper(),
            "capacitance": float(capacitance.group(1)),
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "arcs": arcs,
        }
    return pins


def arc_value(pin, kind, first_only):
    """Worst (largest) value of the pin's arcs of a type: the first table
    entry (smallest load) for delays, the scalar for checks."""
    found = None
    for related, arc_kind, tables in pin["arcs"]:
        if arc_kind != kind:
            continue
        for table in tables:
            value = table[0] if first_only else max(table)
            found = value if found is None else max(found, value)
    return found


def shown(value):
    return "   none" if value is None else f"{value:7.1f}"


def check_model(name, pins, ports, constants, no_hold, path):
    problems = []
    with open(path) as handle:
        text = handle.read()
    for supply in ("VDD", "VSS"):
        if f'pg_pin("{supply}")' not in text:
            problems.append(f"{name}: {supply} is no pg_pin")
    for port in sorted(set(ports) - set(pins)):
        problems.append(f"{name}: netlist port {port} is not in the model")
    for pin in sorted(set(pins) - set(ports)):
        problems.append(f"{name}: model pin {pin} is no netlist port")
    for port in sorted(set(ports) & set(pins)):
        pin = pins[port]
        if pin["direction"] != ports[port]:
            problems.append(f"{name}: {port} is {pin['direction']} in the model, {ports[port]} in the netlist")
        if pin["capacitance"] <= 0:
            problems.append(f"{name}: {port} has capacitance {pin['capacitance']}")
        kinds = {kind for _, kind, _ in pin["arcs"]}
        if ports[port] == "OUTPUT" and "rising_edge" not in kinds:
            problems.append(f"{name}: output {port} has no clock-to-output arc")
        if ports[port] == "INPUT" and not pin["clock"] and port not in constants:
            for kind in ("setup_rising", "hold_rising"):
                if kind == "hold_rising" and port in no_hold:
                    if kind in kinds:
                        problems.append(f"{name}: input {port} has a hold arc, which the SDC removes")
                    continue
                if kind not in kinds:
                    problems.append(f"{name}: input {port} has no {kind} arc")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="inputs held by case analysis")
    parser.add_argument("--no-hold", nargs="*", default=[], help="inputs without a hold check")
    args = parser.parse_args()
    try:
        ports = netlist_ports(args.netlist, args.module)
        slow = read_model(args.slow)
        fast = read_model(args.fast)
    except (CheckError, ValueError) as error:
        print(f"liberty-check: FAIL, {error}")
        return 1

    problems = check_model("slow", slow, ports, args.constant, args.no_hold, args.slow)
    problems += check_model("fast", fast, ports, args.constant, args.no_hold, args.fast)
    for port, direction in sorted(ports.items()):
        if direction != "OUTPUT" or port not in slow or port not in fast:
            continue
        slow_delay = arc_value(slow[port], "rising_edge", True)
        fast_delay = arc_value(fast[port], "rising_edge", True)
        if slow_delay is None or fast_delay is None or slow_delay <= fast_delay:
            problems.append(f"{port}: clock-to-output {slow_delay} ps slow, {fast_delay} ps fast")

    for problem in problems[:40]:
        print(f"liberty-check: {problem}")
    if problems:
        print(f"liberty-check: FAIL, {len(problems)} problems")
        return 1

    print("liberty-check: port, slow and fast: clock-to-output at the smallest load "
          "(worse of rise and fall), setup, hold; capacitance")
    for port in SHOWN_OUTPUTS:
        print(f"liberty-check:   {port:12s} clock-to-output {arc_value(slow[port], 'rising_edge', True):7.1f} "
              f"{arc_value(fast[port], 'rising_edge', True):7.1f} ps; "
              f"{slow[port]['capacitance']:.3f} {fast[port]['capacitance']:.3f} fF")
    for port in SHOWN_INPUTS:
        print(f"liberty-check:   {port:12s} setup {arc_value(slow[port], 'setup_rising', False):7.1f} "
              f"{arc_value(fast[port], 'setup_rising', False):7.1f} ps, hold "
              f"{shown(arc_value(slow[port], 'hold_rising', False))} "
              f"{shown(arc_value(fast[port], 'hold_rising', False))} ps; "
              f"{slow[port]['capacitance']:.3f} {fast[port]['capacitance']:.3f} fF")
    for clock in sorted(pin for pin in slow if slow[pin]["clock"]):
        print(f"liberty-check:   {clock:12s} clock tree path max "
              f"{arc_value(slow[clock], 'max_clock_tree_path', False):7.1f} "
              f"{arc_value(fast[clock], 'max_clock_tree_path', False):7.1f} ps, min "
              f"{arc_value(slow[clock], 'min_clock_tree_path', False):7.1f} "
              f"{arc_value(fast[clock], 'min_clock_tree_path', False):7.1f} ps")
    arcs = sum(len(pin["arcs"]) for pin in slow.values())
    print(f"liberty-check: PASS, {len(slow)} pins in each model, {arcs} arcs in the slow one, "
          f"every output slower at slow than at fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
