#!/usr/bin/env python3
"""Copy of a mode's SDC for write_timing_model: the same file without
set_driving_cell.

write_timing_model keeps a driving cell in every arc (about 25 ps on the
clock port), while the top times its own drivers into the block. Every other
line stays, so the model follows the mode's clocks, case analysis and
exceptions. A source without a driving cell stops the copy: then this
filter no longer matches the constraints it was written for.
"""
import argparse
import os
import re
import sys

DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the mode's SDC")
    parser.add_argument("output", help="the model's SDC")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()

    kept = []
    dropped = 0
    for line in lines:
        if line.rstrip().endswith("\\"):
            print(f"model_sdc: FAIL, {args.source} continues a line, which this filter does not read")
            return 1
        if DRIVING_CELL.match(line):
            dropped += 1
            kept.append("# dropped for the timing model: " + line.strip())
            continue
        kept.append(line)

    if dropped == 0:
        print(f"model_sdc: FAIL, {args.source} has no set_driving_cell line")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"model_sdc: {args.output}, {dropped} set_driving_cell line(s) dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
