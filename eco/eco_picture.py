"""Picture of an ECO: the die, its macros, the cells that the ECO added and removed."""

import csv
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

released_def, eco_def, changes, png_file = sys.argv[1:5]

with open(changes) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
added = {row["name"] for row in rows if row["change"] == "added"}
removed = {row["name"] for row in rows if row["change"] == "removed"}


def load(def_file):
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_routing = False
    options.lefdef_config.instance_property_name = "NAME"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def instance_boxes(layout, names):
    """Boxes of the named instances, grown to 3 um so that single cells show."""
    top = layout.top_cell()
    grow = int(1.5 / layout.dbu)
    boxes = []
    for instance in top.each_inst():
        name = instance.property("NAME") or instance.cell.name
        if instance.cplx_trans.disp is not None and name in names:
            boxes.append(instance.bbox().enlarged(grow, grow))
    return boxes


layout = load(eco_def)
top = layout.top_cell()
die = top.bbox()
frame_layer = layout.layer(db.LayerInfo(1001, 0, "DIE"))
top.shapes(frame_layer).insert(die)
macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
added_layer = layout.layer(db.LayerInfo(1002, 0, "ADDED"))
for box in instance_boxes(layout, added):
    top.shapes(added_layer).insert(box)
removed_layer = layout.layer(db.LayerInfo(1003, 0, "REMOVED"))
released = load(released_def)
for box in instance_boxes(released, removed):
    top.shapes(removed_layer).insert(box)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for source, name, colour in (("1001/0", "die", 0x606060), ("1000/0", "macros", 0xffffff),
                             ("1002/0", "added", 0xff4040), ("1003/0", "removed", 0x40c0ff)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if name in ("die", "macros") else 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, int(1400 * die.height() / die.width()) + 40)
print(f"{png_file}: {len(added)} added, {len(removed)} removed")
