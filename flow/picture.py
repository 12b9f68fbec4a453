import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]

def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# the M8 and M9 straps, the cell outlines and the cells' threshold-voltage layers cover the
# whole strip, so they are left out of the picture
layout = view.cellview(0).layout()
hidden = ("M8", "M9", "V7", "V8", "LVT", "RVT", "SLVT", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.layer_index() >= 0:
        name = layout.get_info(properties.layer_index()).name
        if name.startswith(hidden):
            properties.visible = False
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1400, 380)
