# Layout picture from a DEF
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--lyp", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Read the DEF with the technology, cell and macro abstracts
print(f"layout_picture: reading {args.def_file}", flush=True)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit("layout_picture: the DEF has no top cell")

# Render the whole die with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.load_layer_props(args.lyp)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.png_file, args.width, height)
print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})", flush=True)
