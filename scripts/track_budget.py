"""Track budget and congestion map of the top at global route"""
import argparse
import csv
import sys

import numpy

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="track budget run with gcells.csv, gcells_blocked.csv and macros.csv")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}


def read_gcells(path):
    """Capacity and usage of each layer as arrays indexed by GCell column and row, and the GCell edges."""
    print("track budget: reading", path)
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.setdefault(row["layer"], []).append(row)
    first = rows[LAYERS[0]]
    xs = sorted({float(row["x0"]) for row in first} | {float(row["x1"]) for row in first})
    ys = sorted({float(row["y0"]) for row in first} | {float(row["y1"]) for row in first})
    shape = (len(xs) - 1, len(ys) - 1)
    capacity, usage = {}, {}
    for layer in LAYERS:
        values = numpy.array([(float(row["capacity"]), float(row["usage"])) for row in rows[layer]])
        capacity[layer] = values[:, 0].reshape(shape)
        usage[layer] = values[:, 1].reshape(shape)
    return numpy.array(xs), numpy.array(ys), capacity, usage


xs, ys, capacity, usage = read_gcells(f"{args.folder}/gcells.csv")
_, _, _, blocked = read_gcells(f"{args.folder}/gcells_blocked.csv")
with open(f"{args.folder}/macros.csv") as handle:
    macros = list(csv.DictReader(handle))
for macro in macros:
    for key in ("x0", "y0", "x1", "y1"):
        macro[key] = float(macro[key])
x_centres = (xs[:-1] + xs[1:]) / 2
y_centres = (ys[:-1] + ys[1:]) / 2
die = (xs[0], ys[0], xs[-1], ys[-1])

# Find the tile rows, the spine, the centre block and the south band from the macros' places
tiles = [macro for macro in macros if macro["master"] == "xform_tile"]
north = [tile for tile in tiles if tile["orient"] == "R0"]
south = [tile for tile in tiles if tile["orient"] != "R0"]
if not north or not south:
    sys.exit("track budget: no tile rows found in macros.csv")
north_y = (min(tile["y0"] for tile in north), max(tile["y1"] for tile in north))
south_y = (min(tile["y0"] for tile in south), max(tile["y1"] for tile in south))
columns = sorted({(tile["x0"], tile["x1"]) for tile in tiles})
gaps = [(columns[index + 1][0] - columns[index][1], columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
_, centre_x0, centre_x1 = max(gaps)
regions = {
    "north_row": (die[0], north_y[0], die[2], north_y[1], north),
    "spine": (die[0], south_y[1], die[2], north_y[0], north),
    "south_row": (die[0], south_y[0], die[2], south_y[1], south),
    "centre_block": (centre_x0, south_y[0], centre_x1, die[3], None),
    "south_band": (die[0], die[1], die[2], south_y[0], None),
}
for name, (x0, y0, x1, y1, _) in regions.items():
    print(f"track budget: {name:12s} x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um")


def cuts(region, layer):
    """GCell index sets of each cut: a horizontal layer at every column, a vertical one at every row.

    Over the tile rows and the spine a horizontal layer is cut only over tile columns, and a vertical one over one
    tile's width at a time, as the plan counts the tracks that pass a tile column or stand over one tile.
    """
    x0, y0, x1, y1, windows = region
    in_x = (x_centres >= x0) & (x_centres < x1)
    in_y = (y_centres >= y0) & (y_centres < y1)
    if layer in HORIZONTAL:
        over = in_x
        if windows:
            over = in_x & numpy.any([(x_centres >= tile["x0"]) & (x_centres < tile["x1"]) for tile in windows], axis=0)
        return [(numpy.array([index]), numpy.flatnonzero(in_y)) for index in numpy.flatnonzero(over)]
    if windows:
        return [(numpy.flatnonzero((x_centres >= tile["x0"]) & (x_centres < tile["x1"])), numpy.array([row]))
                for tile in windows for row in numpy.flatnonzero(in_y)]
    return [(numpy.flatnonzero(in_x), numpy.array([row])) for row in numpy.flatnonzero(in_y)]


# Average tracks, lost tracks and wires over the cuts of each region and layer, and keep the most wires at one cut
heading = f"{'region':12s} {'layer':5s} {'tracks':>7s} {'lost':>7s} {'free':>7s} {'wires':>7s} {'use%':>6s} {'peak':>7s} {'overflow':>9s}"
lines = [heading]
print(heading)
# Overflow is summed over each region's GCells, the rows and the spine without the centre block that crosses them
for name, region in regions.items():
    x0, y0, x1, y1, windows = region
    in_x = (x_centres >= x0) & (x_centres < x1)
    if windows:
        in_x &= (x_centres < centre_x0) | (x_centres >= centre_x1)
    inside = numpy.ix_(in_x, (y_centres >= y0) & (y_centres < y1))
    for layer in LAYERS:
        wires = usage[layer] - blocked[layer]
        sums = []
        for columns_at, rows_at in cuts(region, layer):
            cell = numpy.ix_(columns_at, rows_at)
            sums.append((capacity[layer][cell].sum(), blocked[layer][cell].sum(), wires[cell].sum()))
        tracks, lost, used = numpy.mean(sums, axis=0)
        peak = max(used for _, _, used in sums)
        free = tracks - lost
        overflow = numpy.maximum(usage[layer][inside] - capacity[layer][inside], 0).sum()
        share = 100.0 * used / free if free > 0 else float("inf")
        line = f"{name:12s} {layer:5s} {tracks:7.0f} {lost:7.0f} {free:7.0f} {used:7.0f} {share:6.1f} {peak:7.0f} {overflow:9.0f}"
        lines.append(line)
        print(line)
with open(f"{args.folder}/track_budget.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Colour each GCell by the router's own usage over capacity, blockages included
bins = [
    ("under 50%", 0.50, 0x283C78),
    ("50 to 70%", 0.70, 0x2E8B57),
    ("70 to 85%", 0.85, 0xD8C040),
    ("85 to 100%", 1.00, 0xE08030),
    ("over 100%", float("inf"), 0xE02020),
]
blocked_colour = 0x505050
outline_colour = 0xFFFFFF
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_width, die_height = die[2] - die[0], die[3] - die[1]
gap = 0.08 * die_width
bin_layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
blocked_layer = layout.layer(10, 0)
outline_layer = layout.layer(11, 0)
text_layer = layout.layer(12, 0)


def to_box(x0, y0, x1, y1, dx, dy):
    return db.Box(round((x0 + dx) * 1000), round((y0 + dy) * 1000), round((x1 + dx) * 1000), round((y1 + dy) * 1000))


def label(text, x, y):
    shape = db.Text(text, db.Trans(round(x * 1000), round(y * 1000)))
    top.shapes(text_layer).insert(shape)


# Lay the layers out as panels, three to a row, with GCells of one bin merged along each column
for panel, layer in enumerate(LAYERS):
    dx = (panel % 3) * (die_width + gap)
    dy = -(panel // 3) * (die_height + 2 * gap)
    share = numpy.where(capacity[layer] > 0, usage[layer] / numpy.maximum(capacity[layer], 1e-9), numpy.inf)
    bin_index = numpy.searchsorted([limit for _, limit, _ in bins[:-2]], share, side="right")
    bin_index = numpy.where(share > 1.0, len(bins) - 1, bin_index)
    bin_index = numpy.where((usage[layer] - blocked[layer] <= 0) & (blocked[layer] >= capacity[layer]), len(bins), bin_index)
    targets = bin_layers + [blocked_layer]
    for column in range(len(x_centres)):
        start = 0
        values = bin_index[column]
        for row in range(1, len(values) + 1):
            if row == len(values) or values[row] != values[start]:
                top.shapes(targets[values[start]]).insert(to_box(xs[column], ys[start], xs[column + 1], ys[row], dx, dy))
                start = row
    for macro in macros:
        top.shapes(outline_layer).insert(to_box(macro["x0"], macro["y0"], macro["x1"], macro["y1"], dx, dy))
    top.shapes(outline_layer).insert(to_box(die[0], die[1], die[2], die[3], dx, dy))
    label(layer, dx, dy + die_height + 0.3 * gap)

# Add the legend under the panels
legend_y = -(((len(LAYERS) + 2) // 3) - 1) * (die_height + 2 * gap) - 1.2 * gap
for index, (text, _, _) in enumerate(bins + [("blocked", 0, 0)]):
    x = index * (die_width + gap) / 2
    layer = bin_layers[index] if index < len(bins) else blocked_layer
    top.shapes(layer).insert(to_box(x, legend_y, x + 0.6 * gap, legend_y + 0.6 * gap, 0, 0))
    label(text, x + 0.8 * gap, legend_y)

# Draw the panels with filled bins, macro outlines and labels
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(layer, colour, False) for layer, (_, _, colour) in zip(bin_layers, bins)]
styles += [(blocked_layer, blocked_colour, False), (outline_layer, outline_colour, True), (text_layer, outline_colour, True)]
for layer, colour, hollow in styles:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Leave room above the top row for its labels, which have no extent of their own
extent = top.dbbox()
margin = 0.02 * die_width
frame = db.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + 0.8 * gap)
height = int(args.width * frame.height() / frame.width())
view.resize(args.width, height)
view.zoom_box(frame)
view.save_image(args.png_file, args.width, height)
print("track budget: wrote", args.png_file)
