"""Placement density and routing congestion pictures of the placed block."""

import argparse
import glob
import os
import struct
import sys
import zlib

import numpy

BIN_TARGET_UM = 5.0
PIXELS_PER_UM = 4
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Orientations that turn a cell by 90 degrees
TURNED = {"E", "W", "FE", "FW"}

# Colour stops from empty to full: dark blue, cyan, yellow, red
RAMP_STOPS = numpy.array([0.0, 0.33, 0.66, 1.0])
RAMP_COLOURS = numpy.array([[20, 20, 90], [0, 190, 210], [250, 230, 40], [220, 30, 20]])
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)

# 3 x 5 pixel digits for the legend line under the colour ramp
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "-": ["000", "000", "111", "000", "000"],
    " ": ["000", "000", "000", "000", "000"],
}
GLYPH_SCALE = 3


# LEF cell sizes and classes
def read_lef_cells(lef_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "class": None}
                elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


# Layer directions from the tech LEF
def read_layer_directions(lef_dir):
    directions = {}
    layer = None
    for path in glob.glob(os.path.join(lef_dir, "*tech*.lef")):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif layer and words[:1] == ["DIRECTION"]:
                    directions[layer] = words[1].rstrip(";")
                elif layer and words[:1] == ["END"]:
                    layer = None
    return directions


# DEF: units, rows, tracks, gcell grid, components
def read_def(path):
    design = {"rows": [], "tracks": [], "gcells": {}, "components": []}
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END":
                    in_components = False
                elif words[0] == "-":
                    design["components"].append(parse_component(words))
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append(parse_row(words))
            elif words[0] == "TRACKS":
                design["tracks"].append(parse_tracks(words))
            elif words[0] == "GCELLGRID":
                design["gcells"][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                break
    return design


def parse_component(words):
    # - name cell ... + PLACED|FIXED ( x y ) orient ;
    status_index = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            status_index = index
            break
    if status_index is None:
        return {"name": words[1], "cell": words[2], "placed": False}
    x = int(words[status_index + 2])
    y = int(words[status_index + 3])
    orient = words[status_index + 5]
    return {"name": words[1], "cell": words[2], "placed": True, "x": x, "y": y, "orient": orient}


def parse_row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    x = int(words[3])
    y = int(words[4])
    count_x = int(words[7])
    count_y = int(words[9])
    step_x = int(words[11])
    step_y = int(words[12])
    return (x, y, count_x, count_y, step_x, step_y)


def parse_tracks(words):
    # TRACKS X|Y start DO count STEP step LAYER name ;
    return {"axis": words[1], "start": int(words[2]), "count": int(words[4]),
            "step": int(words[6]), "layer": words[8]}


# Core box from the rows; the site height is the row pitch
def core_box(design, site_height):
    x_low = min(row[0] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    x_high = max(row[0] + row[2] * row[4] for row in design["rows"])
    y_high = max(row[1] for row in design["rows"]) + site_height
    return x_low, y_low, x_high, y_high


def cell_box(component, cells, dbu):
    width, height = cells[component["cell"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x = component["x"]
    y = component["y"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


# Per-axis overlap of intervals with bins; returns (bin index, overlap) per span step
def axis_overlaps(low, high, origin, size, count, span):
    first = numpy.floor((low - origin) / size).astype(int)
    result = []
    for step in range(span):
        index = first + step
        bin_low = origin + index * size
        overlap = numpy.minimum(high, bin_low + size) - numpy.maximum(low, bin_low)
        overlap = numpy.clip(overlap, 0, None)
        valid = (index >= 0) & (index < count) & (overlap > 0)
        result.append((index, overlap, valid))
    return result


# Standard-cell area per bin, in um2
def density_map(boxes, core, bins_x, bins_y):
    x_low, y_low, x_high, y_high = core
    size_x = (x_high - x_low) / bins_x
    size_y = (y_high - y_low) / bins_y
    span_x = int(numpy.ceil((boxes[:, 2] - boxes[:, 0]).max() / size_x)) + 1
    span_y = int(numpy.ceil((boxes[:, 3] - boxes[:, 1]).max() / size_y)) + 1
    area = numpy.zeros((bins_y, bins_x))
    for index_x, overlap_x, valid_x in axis_overlaps(boxes[:, 0], boxes[:, 2], x_low, size_x, bins_x, span_x):
        for index_y, overlap_y, valid_y in axis_overlaps(boxes[:, 1], boxes[:, 3], y_low, size_y, bins_y, span_y):
            valid = valid_x & valid_y
            numpy.add.at(area, (index_y[valid], index_x[valid]), overlap_x[valid] * overlap_y[valid])
    return area, size_x, size_y


# Guide rectangles by layer: arrays of x0 y0 x1 y1
def read_guides(path):
    rectangles = {layer: [] for layer in ROUTING_LAYERS}
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) != 5 or words[4] not in rectangles:
                continue
            rectangles[words[4]].append([int(words[0]), int(words[1]), int(words[2]), int(words[3])])
    return {layer: numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4) for layer, boxes in rectangles.items()}


# Gcell edges from GCELLGRID; the last gcell reaches the die edge
def gcell_edges(grid, die_high):
    start, count, step = grid
    edges = [start + index * step for index in range(count)]
    if edges[-1] < die_high:
        edges.append(die_high)
    return numpy.array(edges)


# Number of guide rectangles that cover each gcell
def guide_demand(boxes, edges_x, edges_y):
    demand = numpy.zeros((len(edges_y) - 1, len(edges_x) - 1))
    first_x = numpy.searchsorted(edges_x, boxes[:, 0], side="right") - 1
    last_x = numpy.searchsorted(edges_x, boxes[:, 2], side="left") - 1
    first_y = numpy.searchsorted(edges_y, boxes[:, 1], side="right") - 1
    last_y = numpy.searchsorted(edges_y, boxes[:, 3], side="left") - 1
    # A difference array adds each rectangle in constant time
    difference = numpy.zeros((demand.shape[0] + 1, demand.shape[1] + 1))
    numpy.add.at(difference, (first_y, first_x), 1)
    numpy.add.at(difference, (first_y, last_x + 1), -1)
    numpy.add.at(difference, (last_y + 1, first_x), -1)
    numpy.add.at(difference, (last_y + 1, last_x + 1), 1)
    demand = difference.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]
    return demand


# Tracks of the preferred direction in each gcell of one layer
def track_capacity(design, layer, direction, edges_x, edges_y):
    axis = "Y" if direction == "HORIZONTAL" else "X"
    positions = set()
    for tracks in design["tracks"]:
        if tracks["layer"] == layer and tracks["axis"] == axis:
            positions.update(tracks["start"] + index * tracks["step"] for index in range(tracks["count"]))
    positions = numpy.array(sorted(positions))
    edges = edges_y if axis == "Y" else edges_x
    per_band = numpy.diff(numpy.searchsorted(positions, edges, side="left"))
    shape = (len(edges_y) - 1, len(edges_x) - 1)
    if axis == "Y":
        return numpy.broadcast_to(per_band[:, None], shape).astype(float)
    return numpy.broadcast_to(per_band[None, :], shape).astype(float)


def colour_ramp(values):
    channels = [numpy.interp(values, RAMP_STOPS, RAMP_COLOURS[:, channel]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


# Picture of a map over the die; map cells given by their edges in dbu
def map_picture(values, edges_x, edges_y, die, dbu, scale_high):
    width = int(round((die[2] - die[0]) / dbu * PIXELS_PER_UM))
    height = int(round((die[3] - die[1]) / dbu * PIXELS_PER_UM))
    centre_x = die[0] + (numpy.arange(width) + 0.5) * dbu / PIXELS_PER_UM
    centre_y = die[3] - (numpy.arange(height) + 0.5) * dbu / PIXELS_PER_UM
    column = numpy.searchsorted(edges_x, centre_x, side="right") - 1
    row = numpy.searchsorted(edges_y, centre_y, side="right") - 1
    inside_x = (column >= 0) & (column < values.shape[1])
    inside_y = (row >= 0) & (row < values.shape[0])
    column = numpy.clip(column, 0, values.shape[1] - 1)
    row = numpy.clip(row, 0, values.shape[0] - 1)
    normalized = values[row[:, None], column[None, :]] / scale_high if scale_high > 0 else 0 * values[row[:, None], column[None, :]]
    image = colour_ramp(numpy.clip(normalized, 0, 1))
    image[~(inside_y[:, None] & inside_x[None, :])] = BACKGROUND
    return image


def to_pixel(x, y, die, dbu, height):
    column = int((x - die[0]) / dbu * PIXELS_PER_UM)
    row = height - 1 - int((y - die[1]) / dbu * PIXELS_PER_UM)
    return column, row


def draw_outline(image, box, die, dbu):
    height, width, _ = image.shape
    left, bottom = to_pixel(box[0], box[1], die, dbu, height)
    right, top = to_pixel(box[2], box[3], die, dbu, height)
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    for thickness in range(2):
        image[top + thickness, left:right + 1] = OUTLINE
        image[bottom - thickness, left:right + 1] = OUTLINE
        image[top:bottom + 1, left + thickness] = OUTLINE
        image[top:bottom + 1, right - thickness] = OUTLINE


def draw_text(image, text, left, top):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * GLYPH_SCALE
                    x = left + column * GLYPH_SCALE
                    image[y:y + GLYPH_SCALE, x:x + GLYPH_SCALE] = OUTLINE
        left += 4 * GLYPH_SCALE


# Colour ramp with the range under it: low at the left end, high at the right end
def add_legend(image, low_text, high_text):
    width = image.shape[1]
    legend = numpy.full((50, width, 3), BACKGROUND, dtype=numpy.uint8)
    ramp = colour_ramp(numpy.linspace(0, 1, width - 20))
    legend[8:24, 10:width - 10] = ramp[None, :, :]
    draw_text(legend, low_text, 10, 30)
    draw_text(legend, high_text, width - 10 - len(high_text) * 4 * GLYPH_SCALE, 30)
    return numpy.concatenate([image, legend], axis=0)


def write_png(path, image):
    height, width, _ = image.shape
    # Filter type 0 before every scan line
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--reports", required=True)
    arguments = parser.parse_args()

    cells = read_lef_cells(arguments.lef_dir)
    directions = read_layer_directions(arguments.lef_dir)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    die = design["die"]
    lines = []

    # Standard cells and macros
    placed = [component for component in design["components"] if component["placed"]]
    missing = sorted({component["cell"] for component in placed if component["cell"] not in cells})
    if missing:
        sys.exit("heatmaps: no LEF size for " + ", ".join(missing[:5]))
    macros = [cell_box(component, cells, dbu) for component in placed if cells[component["cell"]]["class"] == "BLOCK"]
    standard = [cell_box(component, cells, dbu) for component in placed if cells[component["cell"]]["class"] != "BLOCK"]
    if not standard:
        sys.exit("heatmaps: no placed standard cells in " + arguments.def_path)
    site_height = round(min(cells[c["cell"]]["size"][1] for c in placed if cells[c["cell"]]["class"] == "CORE") * dbu)

    # Placement density
    core = core_box(design, site_height)
    bins_x = max(1, round((core[2] - core[0]) / dbu / BIN_TARGET_UM))
    bins_y = max(1, round((core[3] - core[1]) / dbu / BIN_TARGET_UM))
    boxes = numpy.array(standard, dtype=float)
    area, size_x, size_y = density_map(boxes, core, bins_x, bins_y)
    density = area / (size_x * size_y)
    edges_x = core[0] + numpy.arange(bins_x + 1) * size_x
    edges_y = core[1] + numpy.arange(bins_y + 1) * size_y
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros) / dbu / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    # Bins fully inside a macro hold no cells by construction; they stay out of the mean
    free = numpy.ones_like(density, dtype=bool)
    for box in macros:
        inside_x = (edges_x[:-1] >= box[0]) & (edges_x[1:] <= box[2])
        inside_y = (edges_y[:-1] >= box[1]) & (edges_y[1:] <= box[3])
        free &= ~(inside_y[:, None] & inside_x[None, :])
    density_high = density.max()

    image = map_picture(density, edges_x, edges_y, die, dbu, density_high)
    for box in macros:
        draw_outline(image, box, die, dbu)
    image = add_legend(image, "0.00", "%.2f" % density_high)
    density_png = os.path.join(arguments.reports, "4_place_density.png")
    write_png(density_png, image)

    lines.append("Placement density")
    lines.append("- picture: 4_place_density.png, colour scale 0.00 to %.2f, macros outlined" % density_high)
    lines.append("- bins: %d x %d of %.2f x %.2f um over the core" % (bins_x, bins_y, size_x / dbu, size_y / dbu))
    lines.append("- standard cells: %d, %.1f um2" % (len(standard), boxes_area(boxes) / dbu / dbu))
    lines.append("- macros: %d, %.1f um2, not counted" % (len(macros), macro_area))
    lines.append("- core: %.1f um2" % core_area)
    lines.append("- density per bin: max %.2f, 99th percentile %.2f, mean %.2f over the %d bins not covered by a macro"
                 % (density_high, numpy.percentile(density[free], 99), density[free].mean(), free.sum()))

    # Routing congestion
    if "X" not in design["gcells"] or "Y" not in design["gcells"]:
        sys.exit("heatmaps: no GCELLGRID in " + arguments.def_path)
    gcell_x = gcell_edges(design["gcells"]["X"], die[2])
    gcell_y = gcell_edges(design["gcells"]["Y"], die[3])
    guides = read_guides(arguments.guides)
    if sum(len(boxes) for boxes in guides.values()) == 0:
        sys.exit("heatmaps: no guide rectangles on M2 to M7 in " + arguments.guides)
    total_demand = numpy.zeros((len(gcell_y) - 1, len(gcell_x) - 1))
    total_capacity = numpy.zeros_like(total_demand)
    layer_lines = []
    for layer in ROUTING_LAYERS:
        demand = guide_demand(guides[layer], gcell_x, gcell_y)
        capacity = track_capacity(design, layer, directions[layer], gcell_x, gcell_y)
        total_demand += demand
        total_capacity += capacity
        ratio = numpy.divide(demand, capacity, out=numpy.zeros_like(demand), where=capacity > 0)
        layer_lines.append("- %s (%s): %d rectangles, %d tracks per gcell, demand over tracks max %.2f, 99th percentile %.2f"
                           % (layer, directions[layer].lower(), len(guides[layer]), int(numpy.median(capacity)),
                              ratio.max(), numpy.percentile(ratio, 99)))
    congestion = numpy.divide(total_demand, total_capacity, out=numpy.zeros_like(total_demand), where=total_capacity > 0)
    congestion_high = congestion.max()
    worst_row, worst_column = numpy.unravel_index(congestion.argmax(), congestion.shape)

    image = map_picture(congestion, gcell_x, gcell_y, die, dbu, congestion_high)
    for box in macros:
        draw_outline(image, box, die, dbu)
    image = add_legend(image, "0.00", "%.2f" % congestion_high)
    congestion_png = os.path.join(arguments.reports, "4_place_congestion.png")
    write_png(congestion_png, image)

    step_x = design["gcells"]["X"][2] / dbu
    step_y = design["gcells"]["Y"][2] / dbu
    lines.append("")
    lines.append("Routing congestion")
    lines.append("- picture: 4_place_congestion.png, colour scale 0.00 to %.2f, macros outlined" % congestion_high)
    lines.append("- gcells: %d x %d of %.2f x %.2f um" % (congestion.shape[1], congestion.shape[0], step_x, step_y))
    lines.append("- measure: guide rectangles covering the gcell over tracks of the preferred direction, summed over M2 to M7")
    lines.append("- capacity: unadjusted tracks; the router derates M2 to M7 by 0.25, so 0.75 is its full capacity")
    lines.append("- congestion per gcell: max %.2f at (%.1f, %.1f) um, 99th percentile %.2f, mean %.2f over all %d gcells"
                 % (congestion_high, (gcell_x[worst_column] + gcell_x[worst_column + 1]) / 2 / dbu,
                    (gcell_y[worst_row] + gcell_y[worst_row + 1]) / 2 / dbu,
                    numpy.percentile(congestion, 99), congestion.mean(), congestion.size))
    lines.append("- gcells above 0.75: %d" % (congestion > 0.75).sum())
    lines.extend(layer_lines)

    report = os.path.join(arguments.reports, "4_place_heatmaps.txt")
    with open(report, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def boxes_area(boxes):
    return ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).sum()


if __name__ == "__main__":
    main()
