# Release 1.0: its layout is the flow's on rtl/; the design is the copy of the sources with the
# check hold patch (eco/check_hold.mk), which synthesizes to the same netlist.
include = "signoff/medora_trf.limits.toml"
design = "build/medora_trf/design.json"

[files]
synth = "build/medora_trf/synth/medora_trf.v"
def = "build/medora_trf/final/medora_trf.def"
gds = "build/medora_trf/final/medora_trf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# budgets of the ports in the mode that does not use them: every port is
# constrained in both modes, on the other mode's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "clk"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "track_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM views without their placeholder power (make power-views), so that each SRAM counts
# power.macro_mw alone
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/medora_trf/power_views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/medora_trf/power_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/medora_trf/power_views/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the reset pin is asynchronous and enters through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# activity of the power virus's window, whose own power the drop limit is set at
# bumps of the worst phase of each rail, from the IR estimate's sweep with the virus: VDD
# pads at x = 97, 197 and 297 um, VSS pads at x = 94, 194 and 294 um, 16 um square on the
# centre line, each feeding the M9 straps of its rail under it
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
sources.VDD = [["M9", 89.08, 41.08], ["M9", 89.08, 47.08], ["M9", 95.08, 41.08], ["M9", 95.08, 47.08], ["M9", 101.08, 41.08], ["M9", 101.08, 47.08], ["M9", 191.08, 41.08], ["M9", 191.08, 47.08], ["M9", 197.08, 41.08], ["M9", 197.08, 47.08], ["M9", 203.08, 41.08], ["M9", 203.08, 47.08], ["M9", 293.08, 41.08], ["M9", 293.08, 47.08], ["M9", 299.08, 41.08], ["M9", 299.08, 47.08]]
sources.VSS = [["M9", 86.08, 38.08], ["M9", 86.08, 44.08], ["M9", 86.08, 50.08], ["M9", 92.08, 38.08], ["M9", 92.08, 44.08], ["M9", 92.08, 50.08], ["M9", 98.08, 38.08], ["M9", 98.08, 44.08], ["M9", 98.08, 50.08], ["M9", 188.08, 38.08], ["M9", 188.08, 44.08], ["M9", 188.08, 50.08], ["M9", 194.08, 38.08], ["M9", 194.08, 44.08], ["M9", 194.08, 50.08], ["M9", 200.08, 38.08], ["M9", 200.08, 44.08], ["M9", 200.08, 50.08], ["M9", 290.08, 38.08], ["M9", 290.08, 44.08], ["M9", 290.08, 50.08], ["M9", 296.08, 38.08], ["M9", 296.08, 44.08], ["M9", 296.08, 50.08]]

# hand-off views: the committed abstract and timing models (views/README.rst) must be the
# ones that make views has just built from the final layout
[[rebuilt]]
committed = "views/medora_trf.lef"
built = "build/medora_trf/views/medora_trf.lef"

[[rebuilt]]
committed = "views/medora_trf_ss.lib"
built = "build/medora_trf/views/medora_trf_ss.lib"

[[rebuilt]]
committed = "views/medora_trf_tt.lib"
built = "build/medora_trf/views/medora_trf_tt.lib"

[[rebuilt]]
committed = "views/medora_trf_ff.lib"
built = "build/medora_trf/views/medora_trf_ff.lib"
