"""Congestion map of the top at global route"""
import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gcells_csv")
parser.add_argument("macros_csv")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Usage bins as share of each GCell's capacity, with their colours
bins = [
    ("under 50%", 0.50, 0x283C78),
    ("50 to 70%", 0.70, 0x2E8B57),
    ("70 to 85%", 0.85, 0xD8C040),
    ("85 to 100%", 1.00, 0xE08030),
    ("over 100%", float("inf"), 0xE02020),
]
blocked_colour = 0x505050
outline_colour = 0xFFFFFF

# Read the GCells of each layer
print("congestion map: reading", args.gcells_csv)
layers = {}
with open(args.gcells_csv) as handle:
    for row in csv.DictReader(handle):
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        layers.setdefault(row["layer"], []).append((box, float(row["capacity"]), float(row["usage"])))
with open(args.macros_csv) as handle:
    macros = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in csv.DictReader(handle)]
if not layers:
    sys.exit("congestion map: no GCells in " + args.gcells_csv)

# Lay the layers out as panels, three to a row
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_width = max(box[2] for cells in layers.values() for box, _, _ in cells)
die_height = max(box[3] for cells in layers.values() for box, _, _ in cells)
gap = 0.08 * die_width
bin_layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
blocked_layer = layout.layer(10, 0)
outline_layer = layout.layer(11, 0)
text_layer = layout.layer(12, 0)


def to_box(x0, y0, x1, y1, dx, dy):
    return db.Box(round((x0 + dx) * 1000), round((y0 + dy) * 1000), round((x1 + dx) * 1000), round((y1 + dy) * 1000))


for panel, name in enumerate(sorted(layers)):
    dx = (panel % 3) * (die_width + gap)
    dy = -(panel // 3) * (die_height + 2 * gap)
    for (x0, y0, x1, y1), capacity, usage in layers[name]:
        if capacity <= 0 and usage <= 0:
            target = blocked_layer
        else:
            share = usage / capacity if capacity > 0 else float("inf")
            target = next(layer for layer, (_, limit, _) in zip(bin_layers, bins) if share < limit or limit == float("inf"))
        top.shapes(target).insert(to_box(x0, y0, x1, y1, dx, dy))
    for x0, y0, x1, y1 in macros:
        top.shapes(outline_layer).insert(to_box(x0, y0, x1, y1, dx, dy))
    top.shapes(outline_layer).insert(to_box(0, 0, die_width, die_height, dx, dy))
    label = db.Text(name, db.Trans(round(dx * 1000), round((dy + die_height + 0.3 * gap) * 1000)))
    label.size = round(0.5 * gap * 1000)
    top.shapes(text_layer).insert(label)

# Add the legend under the panels
legend_y = -(((len(layers) + 2) // 3) - 1) * (die_height + 2 * gap) - 1.2 * gap
for index, (text, _, _) in enumerate(bins + [("no tracks", 0, 0)]):
    x = index * (die_width + gap) * 3 / 6
    layer = bin_layers[index] if index < len(bins) else blocked_layer
    top.shapes(layer).insert(to_box(x, legend_y, x + 0.2 * gap * 3, legend_y + 0.6 * gap, 0, 0))
    label = db.Text(text, db.Trans(round((x + 0.8 * gap) * 1000), round(legend_y * 1000)))
    label.size = round(0.5 * gap * 1000)
    top.shapes(text_layer).insert(label)

# Draw the panels with filled bins, macro outlines and labels
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(layer, colour, 0) for layer, (_, _, colour) in zip(bin_layers, bins)]
styles += [(blocked_layer, blocked_colour, 0), (outline_layer, outline_colour, 1), (text_layer, outline_colour, 1)]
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
print("congestion map: wrote", args.png_file)
