#!/usr/bin/env python3
"""Supply pins of a timing model as Liberty pg_pins.

write_timing_model writes the block's supply ports VDD and VSS as plain
input pins of 0 fF. The netlist has no such ports, and a reader that links
the model takes them for unconnected signal inputs. This pass writes them as
pg_pin groups (primary power and ground) with a voltage_map at the library's
nominal voltage. A model without both supply pins, or without a nominal
voltage, stops the pass.
"""
import argparse
import re
import sys

SUPPLIES = (("VDD", "primary_power"), ("VSS", "primary_ground"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="write_timing_model output")
    parser.add_argument("output", help="the hand-off model")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()

    nominal = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\s*$", text, re.MULTILINE)
    if not nominal:
        print(f"liberty_supply_pins: FAIL, {args.source} has no nom_voltage")
        return 1
    indent, voltage = nominal.group(1), nominal.group(2)
    maps = "".join(f"\n{indent}voltage_map({name}, {voltage if name == 'VDD' else '0.0'});"
                   for name, _ in SUPPLIES)
    text = text[:nominal.end()] + maps + text[nominal.end():]

    for name, kind in SUPPLIES:
        plain = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : 0\.0+;\s*\}',
                           re.MULTILINE)
        match = plain.search(text)
        if not match:
            print(f"liberty_supply_pins: FAIL, {args.source} has no plain pin {name}")
            return 1
        pad = match.group(1)
        group = (f'{pad}pg_pin("{name}") {{\n{pad}  voltage_name : {name};\n'
                 f'{pad}  pg_type : {kind};\n{pad}}}')
        text = text[:match.start()] + group + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"liberty_supply_pins: {args.output}, VDD and VSS as pg_pins at {voltage} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
