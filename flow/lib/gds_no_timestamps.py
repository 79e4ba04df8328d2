"""Write a GDS again without its creation and modification dates.

KLayout stamps the library and every cell with the time of writing, so two
runs of one layout give different bytes. Written again with
gds2_write_timestamps off, the dates are zero and equal layouts give equal
files, which the hand-off's checksum and rebuilt comparison rely on.

Usage: python gds_no_timestamps.py GDS   (rewrites GDS in place)
"""
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_no_timestamps.py GDS")
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f"gds_no_timestamps: no file {path}")
    layout = db.Layout()
    layout.read(path)
    if layout.cells() == 0:
        sys.exit(f"gds_no_timestamps: {path} holds no cell")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    temporary = path + ".tmp"
    layout.write(temporary, options)
    os.replace(temporary, path)
    print(f"gds_no_timestamps: {path} written again without dates, {layout.cells()} cells")


if __name__ == "__main__":
    main()
