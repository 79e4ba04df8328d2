#!/usr/bin/env python3
"""Table of GDS digests with one wrong digit, for the GDS check's self-test.

The rows hold the built view's own digests, so the one changed digit of the
compressed file's digest is the only fault: the check must fail on it.
"""
import argparse
import gzip
import os
import sys

from gds_digest_check import digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the built view, ocmulgee_sdfec.gds.gz")
    parser.add_argument("output", help="the bad table")
    args = parser.parse_args()

    view = os.path.basename(args.gds)
    layout = view[:-len(".gz")]
    with open(args.gds, "rb") as handle:
        compressed = digest(handle)
    with gzip.open(args.gds, "rb") as handle:
        inner = digest(handle)

    # One hex digit changed, the other 63 kept
    wrong = ("0" if compressed[0] != "0" else "1") + compressed[1:]
    with open(args.output, "w") as handle:
        handle.write(f"{wrong}  {view}  selftest\n")
        handle.write(f"{inner}  {layout}  selftest\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
