"""Windows that sign-off's DRC draws read, and their coverage of the die.

Usage: $PYTHON_EXE runs/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc folder of one sign-off draw (signoff run CONFIG
--only drc --seed N --out OUT gives OUT/drc), with the run's report.json one
level up. report.json does not record the seed: the draw is named by its
OUT folder, so name OUT after the seed. The script prints a table of the
draws (drc status, windows read, windows new to the union so far, union,
marker lines of violations.txt), the windows each draw read, the union and
the windows of the die that no draw read.

Exit status 0: every window of the die was read, and drc passed in every
draw. Exit status 1: a window is unread, a draw's drc did not pass, or a
folder can't be read (no window GDS, no report, a window that names no tile,
folders on different GDS files or dies).

Windows. Sign-off's drc tiles the die into an equal grid of
ceil(width / 10 um) columns by ceil(height / 10 um) rows: on the 197.964 x
142.020 um die, 20 x 15 = 300 tiles of 9.898 x 9.468 um, the 300 that
report.json's note names. Each windowN.gds holds the die's boundary and the
shapes that reach one tile: cells whole, wires and macro pins within about
1 um of it, and in some windows one cell elsewhere on the die. A window is
named by the one tile that all its shapes reach within 1 um, but for those
of at most one cell (shapes within a 1 um box); the script fails when no
tile or more than one does. The earlier name, the bounding box of the
shapes, changed when an ECO changed a cell in the window; the share of shape
centres in a tile misnames a window over a macro edge, where the cells
beside the macro hold most of the shapes.
"""
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy

WINDOW_UM = 10.0
# Shapes as long as a tile or longer (rails, straps, the die boundary) cross
# many tiles and say nothing about which one the window is.
LONG_SHAPE_UM = 15.0
# On 360 windows (seed 1 on release-1.0.1 and release-1.1, seeds 2 to 5 on
# release-1.1) the shapes that miss the named tile by more than 1 um are
# none (218 windows) or one cell of 32 shapes in 0.108 x 0.314 um (142);
# those that miss the next best tile spread over 12.8 um or more. The rule
# named each of the 4,500 windows of 75 draws on release-1.0.1 and
# release-1.1.
MARGIN_UM = 1.0
STRAY_UM = 1.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


class Die:
    """The die's box and its grid of tiles."""

    def __init__(self, box):
        self.box = box
        self.columns = math.ceil(round(box.width(), 3) / WINDOW_UM)
        self.rows = math.ceil(round(box.height(), 3) / WINDOW_UM)
        self.pitch_x = box.width() / self.columns
        self.pitch_y = box.height() / self.rows

    def key(self):
        return (round(self.box.left, 3), round(self.box.bottom, 3),
                round(self.box.right, 3), round(self.box.top, 3))

    def tiles(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows)}

    def tile_box(self, tile, margin=0.0):
        column, row = tile
        left = self.box.left + column * self.pitch_x
        bottom = self.box.bottom + row * self.pitch_y
        return db.DBox(left - margin, bottom - margin,
                       left + self.pitch_x + margin, bottom + self.pitch_y + margin)


def name(tile):
    """Column from the die's left edge, row from its bottom edge, both from 0."""
    return f"c{tile[0]:02d}r{tile[1]:02d}"


def read_window(path):
    """The die of a window file and the tile that the window covers."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = Die(top.dbbox())
    edges = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < LONG_SHAPE_UM and box.height() < LONG_SHAPE_UM:
                edges.append((box.left, box.bottom, box.right, box.top))
    if not edges:
        fail(f"no shape under {LONG_SHAPE_UM} um in {path}")
    left, bottom, right, top_edge = numpy.array(edges).T
    # A tile that all shapes but one cell's reach holds the median shape
    # centre within MARGIN_UM plus half of LONG_SHAPE_UM: only those tiles
    # are tried, which saves most of the time.
    centre = db.DPoint(numpy.median((left + right) / 2), numpy.median((bottom + top_edge) / 2))
    near = MARGIN_UM + LONG_SHAPE_UM / 2
    named = []
    for tile in sorted(die.tiles()):
        if not die.tile_box(tile, near).contains(centre):
            continue
        reach = die.tile_box(tile, MARGIN_UM)
        missing = (left > reach.right) | (right < reach.left) \
            | (bottom > reach.top) | (top_edge < reach.bottom)
        if not missing.any():
            named.append(tile)
            continue
        width = right[missing].max() - left[missing].min()
        height = top_edge[missing].max() - bottom[missing].min()
        if width <= STRAY_UM and height <= STRAY_UM:
            named.append(tile)
    if len(named) != 1:
        fail(f"{path} names {len(named)} tiles, not one: "
             f"{' '.join(name(tile) for tile in named) or 'none'}")
    return die, named[0]


def read_report(folder):
    """Drc status, GDS digest and the die's window count from report.json."""
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(path):
        fail(f"no report.json next to {folder}")
    with open(path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{path} has no drc check")
    gds = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    if len(gds) != 1:
        fail(f"{path} names {len(gds)} GDS inputs, not one")
    counts = [re.search(r"of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [int(match.group(1)) for match in counts if match]
    if len(counts) != 1:
        fail(f"{path}: no note with the die's window count")
    return {"status": drc.get("status"),
            "gds": gds[0], "die_windows": counts[0]}


def draw_name(folder):
    """The run's --out folder name; report.json does not record the seed, so
    each draw's --out is named after its seed."""
    return os.path.basename(os.path.dirname(os.path.abspath(folder)))


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        fail(f"no violations.txt in {folder}")
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def read_folder(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        fail(f"no window GDS in {folder}")
    die = None
    tiles = set()
    for path in paths:
        window_die, tile = read_window(path)
        if die is not None and window_die.key() != die.key():
            fail(f"{path}: die {window_die.key()} differs from {die.key()}")
        die = window_die
        if tile in tiles:
            fail(f"{path}: tile {name(tile)} read twice in one draw; the grid is not sign-off's")
        tiles.add(tile)
    return die, tiles


def main():
    folders = sys.argv[1:]
    if not folders:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    # Reports first: a folder on another GDS stops the script before the
    # windows, which take about 20 s a draw to read.
    reports = [read_report(folder) for folder in folders]
    for folder, report in zip(folders[1:], reports[1:]):
        if report["gds"] != reports[0]["gds"]:
            fail(f"{folder}: GDS sha256 {report['gds'][:12]} differs from "
                 f"{reports[0]['gds'][:12]}; coverage adds up only on the same GDS")
    draws = []
    for folder, report in zip(folders, reports):
        die, tiles = read_folder(folder)
        draws.append((folder, report, die, tiles))
    _, report, die, _ = draws[0]
    for other_folder, _, other_die, _ in draws[1:]:
        if other_die.key() != die.key():
            fail(f"{other_folder}: die {other_die.key()} differs from {die.key()}")
    tile_count = die.columns * die.rows
    print(f"GDS sha256 {report['gds']}")
    print(f"die {die.box.width():.3f} x {die.box.height():.3f} um: {die.columns} x {die.rows} "
          f"= {tile_count} windows of {die.pitch_x:.3f} x {die.pitch_y:.3f} um")
    print()
    print("| draw | drc | windows | new | union | violations.txt lines |")
    print("|---|---|---|---|---|---|")
    union = set()
    for folder, report, _, tiles in draws:
        if report["die_windows"] != tile_count:
            fail(f"{folder}: report.json names {report['die_windows']} windows, "
                 f"the grid has {tile_count}")
        new = tiles - union
        union |= tiles
        print(f"| {draw_name(folder)} | {report['status']} | {len(tiles)} | {len(new)} "
              f"| {len(union)} | {markers(folder)} |")
    print()
    for folder, _, _, tiles in draws:
        print(f"{draw_name(folder)}: " + " ".join(name(tile) for tile in sorted(tiles)))
    print()
    unread = sorted(die.tiles() - union)
    not_passed = [draw_name(folder) for folder, report, _, _ in draws if report["status"] != "pass"]
    print(f"windows read: {len(union)} of {tile_count}")
    if unread:
        print(f"windows never read ({len(unread)}): " + " ".join(name(tile) for tile in unread))
    else:
        print("every window of the die was read")
    # A window read by a draw whose drc failed or could not run is not clean.
    if not_passed:
        print("drc did not pass in: " + " ".join(not_passed))
    if unread or not_passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
