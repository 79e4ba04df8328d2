#!/usr/bin/env python3
"""Bad copies of the hand-off LEF for the check's self-test.

Each copy carries one fault that the hand-off check must find:

- dropped_pin: the PIN block of in_data[5] is gone;
- moved_pin: in_valid's rectangle moves 0.2 um along the edge;
- flipped_direction: out_valid is an input;
- missing_strap: VDD loses its first M9 strap;
- truncated: the file stops after its first 200 lines.

Each copy is written as NAME.lef in the output folder. A fault that can't be
made (the pin is not in the source) stops the script, so the self-test never
runs on an unchanged copy.
"""
import argparse
import os
import sys


class EditError(Exception):
    pass


def pin_span(lines, name):
    try:
        start = lines.index(f"  PIN {name}")
        end = lines.index(f"  END {name}", start)
    except ValueError:
        raise EditError(f"the LEF has no pin {name}")
    return start, end


def dropped_pin(lines):
    start, end = pin_span(lines, "in_data[5]")
    return lines[:start] + lines[end + 1:]


def moved_pin(lines):
    start, end = pin_span(lines, "in_valid")
    out = list(lines)
    for index in range(start, end):
        words = out[index].replace(";", " ").split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            out[index] = f"        RECT {x0:.3f} {y0 + 0.2:.3f} {x1:.3f} {y1 + 0.2:.3f} ;"
            return out
    raise EditError("in_valid has no RECT")


def flipped_direction(lines):
    start, end = pin_span(lines, "out_valid")
    out = list(lines)
    for index in range(start, end):
        if out[index].strip() == "DIRECTION OUTPUT ;":
            out[index] = "    DIRECTION INPUT ;"
            return out
    raise EditError("out_valid is not an output")


def missing_strap(lines):
    start, end = pin_span(lines, "VDD")
    in_m9 = False
    for index in range(start, end):
        stripped = lines[index].strip()
        if stripped.startswith("LAYER "):
            in_m9 = stripped == "LAYER M9 ;"
        elif in_m9 and stripped.startswith("RECT "):
            return lines[:index] + lines[index + 1:]
    raise EditError("VDD has no M9 strap")


def truncated(lines):
    if len(lines) <= 200:
        raise EditError("the LEF is too short to truncate")
    return lines[:200]


EDITS = {
    "dropped_pin": dropped_pin,
    "moved_pin": moved_pin,
    "flipped_direction": flipped_direction,
    "missing_strap": missing_strap,
    "truncated": truncated,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the hand-off LEF")
    parser.add_argument("output", help="folder for the bad copies")
    args = parser.parse_args()
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    os.makedirs(args.output, exist_ok=True)
    try:
        for name, edit in EDITS.items():
            changed = edit(lines)
            if changed == lines:
                raise EditError(f"{name} left the LEF unchanged")
            with open(os.path.join(args.output, f"{name}.lef"), "w") as handle:
                handle.write("\n".join(changed) + "\n")
    except EditError as error:
        print(f"selftest_lef: FAIL, {error}")
        return 1
    print(f"selftest_lef: {len(EDITS)} bad copies in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
