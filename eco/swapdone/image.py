# Layout picture of a routed DEF, with the used spare cells (or the cells of another list) marked
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import kit

WIDTH_PIXELS = 2400
SHOWN_LAYERS = {40, 50, 60, 70, 100, 235}
MARKS = {"used": (1001, 0xff2020)}
MARK_UM = 1.2

definition, record_dir, picture = sys.argv[1:4]
marked = sys.argv[4] if len(sys.argv) > 4 else os.path.join(record_dir, "used_spares.txt")

technology = db.Technology()
technology.load(os.path.join(kit.PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [kit.TECH_LEF] + kit.CELL_LEFS + kit.MACRO_LEFS
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(kit.PLATFORM, "KLayout", "asap7.lyp"))
view.max_hier()

# A square around each used spare, larger than the cell so that it shows
# at the picture's scale
layout = view.active_cellview().layout()
top = layout.top_cell()
for kind, (number, color) in MARKS.items():
    index = layout.layer(db.LayerInfo(number, 0))
    lines = open(marked).read().splitlines()[1:]
    if not lines:
        sys.exit(f"IMAGE ERROR: no cells to mark in {marked}")
    for line in lines:
        x, y = (float(value) for value in line.split()[-2:])
        top.shapes(index).insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    SHOWN_LAYERS.add(number)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in SHOWN_LAYERS
    view.set_layer_properties(layer, properties)
    layer.next()

outline = top.dbbox()
height = int(WIDTH_PIXELS * outline.height() / outline.width()) + 1
view.save_image_with_options(picture, WIDTH_PIXELS, height, 0, 2, 0, outline.enlarged(1.0, 1.0), False)
