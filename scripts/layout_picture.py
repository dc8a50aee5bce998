# Layout picture from a DEF
import argparse
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--lyp", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument(
    "--units",
    action="store_true",
    help="colour each cell by its top-level unit instead of drawing the layers",
)
parser.add_argument(
    "--split",
    action="append",
    default=[],
    help="with --units, colour the child units of this unit apart",
)
args = parser.parse_args()

# Unit colours
# Cells outside the named units share the last colour. Macros are drawn in grey.
UNIT_COLOURS = [
    0x1F77B4, 0xD62728, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0x8C564B, 0xE377C2, 0x17BECF,
]
OTHER_COLOUR = 0xB0B0B0
MACRO_COLOUR = 0x606060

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
config.instance_property_name = "inst"
# Take every cell's geometry from its LEF, since no GDS is read
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit("layout_picture: the DEF has no top cell")


# Draw each cell's outline on the layer of its unit
def unit_layout(layout, top):
    picture = db.Layout()
    picture.dbu = layout.dbu
    picture_top = picture.create_cell(top.name)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = top.dbbox()
    frame = picture.layer(db.LayerInfo(1000, 0, "die"))
    picture_top.shapes(frame).insert(db.DBox(die.left, die.bottom, die.right, die.top))
    areas = {}
    boxes = {}
    for instance in top.each_inst():
        name = instance.property("inst")
        if not name:
            continue
        cell = instance.cell
        box = instance.dbbox()
        if outline is not None and not cell.bbox_per_layer(outline).empty():
            box = cell.dbbox_per_layer(outline).transformed(instance.dcplx_trans)
        if cell.name.startswith("RM_"):
            unit = "banks"
        elif "/" in name:
            parts = name.replace("\\", "").split("/")
            unit = parts[0]
            if unit in args.split and len(parts) > 2:
                unit = "/".join(parts[:2])
        else:
            unit = "strip"
        boxes.setdefault(unit, []).append(box)
        areas[unit] = areas.get(unit, 0.0) + box.area()

    # Fold units under half a percent of the cell area into their parent unit
    total = sum(area for unit, area in areas.items() if unit != "banks")
    for unit in [unit for unit in areas if "/" in unit and areas[unit] < 0.005 * total]:
        parent = unit.split("/")[0]
        boxes.setdefault(parent, []).extend(boxes.pop(unit))
        areas[parent] = areas.get(parent, 0.0) + areas.pop(unit)
    ranked = sorted((unit for unit in areas if unit != "banks"), key=lambda unit: -areas[unit])
    colours = {"banks": MACRO_COLOUR}
    for index, unit in enumerate(ranked):
        colours[unit] = UNIT_COLOURS[index] if index < len(UNIT_COLOURS) - 1 else OTHER_COLOUR
    layers = []
    key_size = die.height() * 0.08
    key_x = die.left
    key_y = die.bottom - 2.5 * key_size
    for number, unit in enumerate(["banks"] + ranked):
        layer = picture.layer(db.LayerInfo(number + 1, 0, unit))
        for box in boxes[unit]:
            picture_top.shapes(layer).insert(box)

        # Add a key below the die
        picture_top.shapes(layer).insert(db.DBox(key_x, key_y, key_x + key_size, key_y + key_size))
        label = db.DText(unit, db.DTrans(db.DVector(key_x + 1.5 * key_size, key_y)))
        label.size = key_size
        picture_top.shapes(frame).insert(label)
        key_x += die.width() / len(areas)
        layers.append((unit, number + 1, colours[unit]))
        print(f"layout_picture: {unit:<12} #{colours[unit]:06x} {areas[unit]:12.0f} um2", flush=True)
    return picture, layers


# Render the whole die
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true" if args.units else "false")
view.set_config("default-text-size", "0")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
cell_view = view.create_layout(True)
if args.units:
    picture, layers = unit_layout(layout, top)
    view.cellview(cell_view).layout().assign(picture)
    frame = lay.LayerPropertiesNode()
    frame.source = "1000/0"
    frame.frame_color = 0x000000
    frame.fill_color = 0xFFFFFF
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    for unit, number, colour in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = unit
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
else:
    view.cellview(cell_view).layout().assign(layout)
    view.load_layer_props(args.lyp)
    view.add_missing_layers()
view.cellview(cell_view).cell = view.cellview(cell_view).layout().top_cell()
view.max_hier()
view.zoom_fit()
box = view.cellview(cell_view).cell.dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.png_file, args.width, height)


# Name the generator in the picture's text chunk
def add_text_chunk(png_file, key, text):
    with open(png_file, "rb") as png:
        data = png.read()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    with open(png_file, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


add_text_chunk(args.png_file, "Software", "scripts/layout_picture.py from " + args.def_file)
print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})", flush=True)
