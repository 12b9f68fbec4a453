import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths in the technology count from the DEF's folder, and a DEF read from another
# folder loses its vias with only a warning, so every LEF is named with its full path
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]

# cells come from the kit's GDS as instances; the SRAMs have no layout and stay empty
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % vt)
                             for vt in ("L", "R", "SL")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
print("top %s, %d cells, %d instances" % (top.name, layout.cells(), top.child_instances()))
print("empty cells: %s" % " ".join(empty))
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit("cells without layout: %s" % " ".join(unexpected))

layout.write(gds_file)
