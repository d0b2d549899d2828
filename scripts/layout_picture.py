"""Layout picture from a DEF"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--layers", default="", help="comma-separated metal layers to show besides cells and pins")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read the DEF against the kit's and the design's abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + args.lef
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

print("picture: reading", args.def_file)
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()

# Colour cells by threshold voltage, with outlines, pins and the chosen metals
colours = {"SLVTN.OBS": 0xE04040, "LVTN.OBS": 0xE0A030, "RVTN.OBS": 0x4080E0, "OUTLINE": 0xFFFFFF}
pin_colour = 0x40E040
shown = [name for name in args.layers.split(",") if name]
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in colours:
        colour = colours[name]
    elif name.endswith(".PIN") and name[:2] in ("M3", "M4", "M5", "M6", "M7"):
        colour = pin_colour
    elif name in shown:
        colour = 0xA0A0A0
    else:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if name == "OUTLINE" else 1
    node.transparent = name == "OUTLINE"
    view.insert_layer(view.end_layers(), node)

# Draw the whole die with its outline
view.zoom_fit()
height = int(args.width * view.box().height() / max(view.box().width(), 1e-9))
view.save_image(args.png_file, args.width, max(height, 100))
print("picture: wrote", args.png_file)
sys.exit(0)
