"""Picture of a routed layout with the per-track clock gates marked."""

import os
import re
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
gate_name = re.compile(r"\.g_(track|reserve|table)\\?\[\d+\\?\]\.u_\w+_gate\.u_icg$")

def_file, png_file = sys.argv[1:3]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.instance_property_name = "NAME"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()

layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in (
    (1000, "MACRO"), (1001, "DIE"), (1002, "CELL"), (1003, "GATE"))}
top.shapes(layers["DIE"]).insert(die)
grow = int(0.8 / layout.dbu)
gates = 0
for instance in top.each_inst():
    name = instance.property("NAME") or ""
    box = instance.bbox()
    if instance.cell.name.startswith("fakeram"):
        top.shapes(layers["MACRO"]).insert(box)
    elif re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name):
        continue
    elif gate_name.search(name):
        top.shapes(layers["GATE"]).insert(box.enlarged(grow, grow))
        gates += 1
    else:
        top.shapes(layers["CELL"]).insert(box)
if gates != 192:
    sys.exit(f"gate picture: {gates} per-track clock gates in {def_file}, not 192")

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for source, name, colour, dither in (("1002/0", "cells", 0x3a4a5a, 0), ("1001/0", "die", 0x606060, 1),
                                     ("1000/0", "macros", 0xffffff, 1), ("1003/0", "per-track gates", 0xff4040, 0)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, int(1400 * die.height() / die.width()) + 40)
print(f"{png_file}: {gates} per-track clock gates marked")
