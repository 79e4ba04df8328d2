#!/usr/bin/env python3
"""Hand-off check: the abstract LEF's pins against the netlist and the DEF.

- Every netlist port is a LEF signal pin with the same direction, and the LEF
  has no other signal pin.
- Every DEF signal pin is a LEF pin with the same direction, layer and
  rectangle (the DEF's port shape placed at its location), and the other way
  round.
- The DEF's supply pin shapes are among the LEF's shapes of that supply pin,
  whose USE is POWER or GROUND.

A file that is missing or a line that the check cannot read fails it.
"""
import argparse
import re
import sys

TOLERANCE_UM = 0.0005


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{what} {path} can't be read: {error.strerror}")


# Netlist ---------------------------------------------------------------------

def netlist_ports(path, module):
    """{bit name: direction} of the module's ports."""
    text = read_text(path, "netlist")
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.MULTILINE)
    if not start:
        raise CheckError(f"netlist {path} has no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"netlist {path}: module {module} has no endmodule")
    header_end = text.find(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    body = text[header_end + 2:end]

    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.MULTILINE)
    for match in declaration.finditer(body):
        kind, high, low, name = match.groups()
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        if high is None:
            directions[name] = direction
        else:
            high, low = int(high), int(low)
            step = 1 if high >= low else -1
            for index in range(low, high + step, step):
                directions[f"{name}[{index}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in directions}
    undeclared = [name for name in names if name not in declared]
    if undeclared:
        raise CheckError(f"netlist {path}: ports without a declaration: {undeclared[:5]}")
    if not directions:
        raise CheckError(f"netlist {path}: module {module} has no port")
    return directions


# LEF -------------------------------------------------------------------------

def lef_pins(path, macro):
    """{pin: {"direction", "use", "shapes": [(layer, box)]}} of the macro."""
    lines = read_text(path, "LEF").splitlines()
    try:
        start = lines.index(f"MACRO {macro}")
        end = lines.index(f"END {macro}", start)
    except ValueError:
        raise CheckError(f"LEF {path} has no complete MACRO {macro}")
    if not any(line.strip() == "END LIBRARY" for line in lines[end:]):
        raise CheckError(f"LEF {path} has no END LIBRARY after the macro")

    pins = {}
    current = None
    layer = None
    in_obs = False
    for number in range(start + 1, end):
        words = lines[number].replace(";", " ").split()
        where = f"LEF {path}:{number + 1}"
        if not words:
            continue
        keyword = words[0]
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword not in ("LAYER", "RECT"):
                raise CheckError(f"{where}: unread line in OBS '{lines[number].strip()}'")
            continue
        if current is None:
            if keyword == "PIN" and len(words) == 2:
                current = words[1]
                if current in pins:
                    raise CheckError(f"{where}: pin {current} appears twice")
                pins[current] = {"direction": None, "use": None, "shapes": []}
                layer = None
            elif keyword == "OBS":
                in_obs = True
            elif keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise CheckError(f"{where}: unread line '{lines[number].strip()}'")
            continue
        pin = pins[current]
        if keyword == "END" and len(words) == 2 and words[1] == current:
            if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
                raise CheckError(f"{where}: pin {current} lacks a direction, a use or a shape")
            current = None
        elif keyword == "DIRECTION" and len(words) == 2:
            pin["direction"] = words[1]
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            if layer is None:
                raise CheckError(f"{where}: RECT before LAYER")
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise CheckError(f"{where}: unread RECT '{lines[number].strip()}'")
            pin["shapes"].append((layer, box))
        elif keyword in ("PORT", "END", "SHAPE"):
            pass
        else:
            raise CheckError(f"{where}: unread line '{lines[number].strip()}'")
    if current is not None:
        raise CheckError(f"LEF {path}: pin {current} is not closed")
    if not pins:
        raise CheckError(f"LEF {path}: macro {macro} has no pin")
    return pins


# DEF -------------------------------------------------------------------------

def def_pins(path):
    """{pin: {"direction", "use", "shapes": [(layer, box in um)]}} of the PINS section."""
    units = None
    section = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("PINS "):
                    inside = True
                    expected = int(line.split()[1])
                    continue
                if inside:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
    except OSError as error:
        raise CheckError(f"DEF {path} can't be read: {error.strerror}")
    if units is None or not inside:
        raise CheckError(f"DEF {path} has no UNITS or no PINS section")

    statements = " ".join(section).split(";")
    pins = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"DEF {path}: unread pin statement '{statement.strip()[:80]}'")
        name = words[1]
        direction = use = None
        shapes = []
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    direction = words[index + 2]
                    index += 3
                    continue
                if key == "USE":
                    use = words[index + 2]
                    index += 3
                    continue
                if key == "LAYER":
                    # LAYER name ( x0 y0 ) ( x1 y1 )
                    layer = words[index + 2]
                    numbers = [words[index + 4], words[index + 5], words[index + 8], words[index + 9]]
                    pending.append((layer, tuple(int(number) for number in numbers)))
                    index += 11
                    continue
                if key in ("PLACED", "FIXED"):
                    x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    if orientation != "N":
                        raise CheckError(f"DEF {path}: pin {name} has orientation {orientation}, "
                                         "which this check does not place")
                    for layer, (x0, y0, x1, y1) in pending:
                        shapes.append((layer, ((x + x0) / units, (y + y0) / units,
                                               (x + x1) / units, (y + y1) / units)))
                    pending = []
                    index += 7
                    continue
                if key in ("NET", "SPECIAL", "PORT"):
                    index += 3 if key == "NET" else 2
                    continue
            raise CheckError(f"DEF {path}: pin {name}: unread word '{word}' in '{statement.strip()[:80]}'")
        if pending:
            # Supply pins of the routed database are FIXED once for all their shapes
            raise CheckError(f"DEF {path}: pin {name} has shapes without a location")
        if name in pins:
            raise CheckError(f"DEF {path}: pin {name} appears twice")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if len(pins) != expected:
        raise CheckError(f"DEF {path}: PINS {expected} announced, {len(pins)} read")
    return pins


# Comparison ------------------------------------------------------------------

def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def shape_in(shape, shapes):
    layer, box = shape
    return any(layer == other_layer and same_box(box, other_box) for other_layer, other_box in shapes)


def compare(ports, lef, defp):
    problems = []
    lef_signal = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signal = {name: pin for name, pin in defp.items() if pin["use"] not in ("POWER", "GROUND")}

    for name in sorted(set(ports) - set(lef_signal)):
        problems.append(f"netlist port {name} has no LEF pin")
    for name in sorted(set(lef_signal) - set(ports)):
        problems.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(ports) & set(lef_signal)):
        if ports[name] != lef_signal[name]["direction"]:
            problems.append(f"{name}: netlist {ports[name]}, LEF {lef_signal[name]['direction']}")

    for name in sorted(set(def_signal) - set(lef_signal)):
        problems.append(f"DEF pin {name} has no LEF pin")
    for name in sorted(set(lef_signal) - set(def_signal)):
        problems.append(f"LEF pin {name} has no DEF pin")
    for name in sorted(set(def_signal) & set(lef_signal)):
        lef_pin, def_pin = lef_signal[name], def_signal[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"{name}: DEF {def_pin['direction']}, LEF {lef_pin['direction']}")
        if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            problems.append(f"{name}: {len(def_pin['shapes'])} DEF shapes, {len(lef_pin['shapes'])} LEF shapes")
        for shape in def_pin["shapes"]:
            if not shape_in(shape, lef_pin["shapes"]):
                problems.append(f"{name}: DEF shape {shape[0]} {shape[1]} is not in the LEF, "
                                f"which has {lef_pin['shapes']}")

    supplies = {name: pin for name, pin in defp.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problems.append("the DEF has no supply pin")
    for name, def_pin in sorted(supplies.items()):
        lef_pin = lef.get(name)
        if lef_pin is None:
            problems.append(f"supply pin {name} is not in the LEF")
            continue
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"{name}: DEF USE {def_pin['use']}, LEF USE {lef_pin['use']}")
        for shape in def_pin["shapes"]:
            if not shape_in(shape, lef_pin["shapes"]):
                problems.append(f"{name}: DEF shape {shape[0]} {shape[1]} is not in the LEF")
    return problems, len(lef_signal), supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.macro)
        lef = lef_pins(args.lef, args.macro)
        defp = def_pins(args.def_path)
        problems, signal_count, supplies = compare(ports, lef, defp)
    except CheckError as error:
        print(f"handoff-check: FAIL, {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"handoff-check: FAIL, unread input ({error})")
        return 1

    for problem in problems[:40]:
        print(f"handoff-check: {problem}")
    if problems:
        print(f"handoff-check: FAIL, {len(problems)} differences")
        return 1
    supply_text = ", ".join(f"{name} {len(lef[name]['shapes'])} shapes ({len(pin['shapes'])} in the DEF)"
                            for name, pin in sorted(supplies.items()))
    print(f"handoff-check: PASS, {signal_count} signal pins equal the netlist's {len(ports)} ports "
          f"and the DEF's pin shapes; supplies {supply_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
