# Layout picture of a placed DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit

WIDTH_PIXELS = 2400

definition, picture = sys.argv[1], sys.argv[2]

# Cell pins on M1, macros on M4, the M8 and M9 mesh, outlines and the die,
# or the GDS layer numbers given after the picture's name
SHOWN_LAYERS = {19, 40, 80, 90, 100, 235}
if len(sys.argv) > 3:
    SHOWN_LAYERS = {int(number) for number in sys.argv[3].split(",")}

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

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in SHOWN_LAYERS
    view.set_layer_properties(layer, properties)
    layer.next()

outline = view.active_cellview().layout().top_cell().dbbox()
height = int(WIDTH_PIXELS * outline.height() / outline.width()) + 1
view.save_image_with_options(picture, WIDTH_PIXELS, height, 0, 2, 0, outline.enlarged(1.0, 1.0), False)
