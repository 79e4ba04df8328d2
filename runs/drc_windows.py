"""Windows that sign-off's DRC draws read, named by the shapes of each
windowN.gds in a run's drc folder, and their union over several runs.

Usage: $PYTHON_EXE runs/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
Prints, for each folder, its window count and the marker count of its
violations.txt, then the number of distinct windows over all folders.
A folder without window GDS files stops the script with an error.
"""
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    """A key that names a window: the bounding box of its shapes under 15 um
    on a side. The window files keep shapes as large as the die (the
    boundary), so the file's own box is the die's in every window, and the
    files carry the time of writing, so their bytes differ between draws."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            shape_box = shape.dbbox()
            if shape_box.width() < 15 and shape_box.height() < 15:
                box += shape_box
    if box.empty():
        sys.exit(f"drc_windows: no shape under 15 um in {path}")
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    return {window_key(path) for path in paths}


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        sys.exit(f"drc_windows: no violations.txt in {folder}")
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        found = windows(folder)
        union |= found
        print(f"{folder}: {len(found)} windows, violations.txt {markers(folder)} lines")
    print(f"distinct windows over {len(sys.argv) - 1} draws: {len(union)}")


if __name__ == "__main__":
    main()
