#!/usr/bin/env python3
"""SHA-256 of a built GDS view against the release's committed table.

The GDS is not committed, so the table (handoff/gds.sha256,
handoff-1.1/gds.sha256) keeps its digests with the run that gave them. Each
row holds a digest, a file name and a run. The row named like the view
(ocmulgee_sdfec.gds.gz) is the gzip -n -9 file itself; the row named without
.gz is the GDS inside it. Both rows must be there and both digests must
match. A line that does not read as a row stops the check.
"""
import argparse
import gzip
import hashlib
import os
import re
import sys

ROW = re.compile(r"^([0-9a-f]{64})\s+(\S+)\s+(\S+)$")
CHUNK = 1 << 20


def digest(handle):
    sha = hashlib.sha256()
    for block in iter(lambda: handle.read(CHUNK), b""):
        sha.update(block)
    return sha.hexdigest()


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{path} line {number} is no row of digest, file and run: {line}")
            value, name, run = match.groups()
            if name in rows:
                raise ValueError(f"{path} names {name} twice")
            rows[name] = (value, run)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="committed digests of the release's GDS")
    parser.add_argument("--gds", required=True, help="the built view, ocmulgee_sdfec.gds.gz")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"handoff-gds-check: FAIL, {error}")
        return 1

    view = os.path.basename(args.gds)
    if not view.endswith(".gz"):
        print(f"handoff-gds-check: FAIL, {args.gds} is not a .gz view")
        return 1
    layout = view[:-len(".gz")]
    for name in (view, layout):
        if name not in rows:
            print(f"handoff-gds-check: FAIL, {args.table} has no row for {name}")
            return 1

    try:
        with open(args.gds, "rb") as handle:
            measured = {view: digest(handle)}
        with gzip.open(args.gds, "rb") as handle:
            measured[layout] = digest(handle)
    except (OSError, EOFError) as error:
        print(f"handoff-gds-check: FAIL, {args.gds} cannot be read: {error}")
        return 1

    failed = False
    for name in (view, layout):
        expected, run = rows[name]
        if measured[name] != expected:
            print(f"handoff-gds-check: FAIL, {name} of {args.gds} has SHA-256 {measured[name]}, "
                  f"run {run} gave {expected}")
            failed = True
        else:
            print(f"handoff-gds-check: {name} {expected} equals run {run}'s")
    if failed:
        return 1
    print(f"handoff-gds-check: PASS, {args.gds} equals the layout of {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
