# Release 1.1: functional ECO 1 on release 1.0's final routed database (eco/eco.mk). The
# patched design, its synthesis and its layout are built under build/medora_trf_eco1.
include = "signoff/medora_trf.limits.toml"
design = "build/medora_trf_eco1/design.json"

[files]
synth = "build/medora_trf_eco1/synth/medora_trf.v"
def = "build/medora_trf_eco1/eco1/medora_trf.def"
gds = "build/medora_trf_eco1/eco1/medora_trf.gds"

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

# hand-off views of release 1.1, committed apart from release 1.0's (views/release_1.1)
[[rebuilt]]
committed = "views/release_1.1/medora_trf.lef"
built = "build/medora_trf_eco1/views/medora_trf.lef"

[[rebuilt]]
committed = "views/release_1.1/medora_trf_ss.lib"
built = "build/medora_trf_eco1/views/medora_trf_ss.lib"

[[rebuilt]]
committed = "views/release_1.1/medora_trf_tt.lib"
built = "build/medora_trf_eco1/views/medora_trf_tt.lib"

[[rebuilt]]
committed = "views/release_1.1/medora_trf_ff.lib"
built = "build/medora_trf_eco1/views/medora_trf_ff.lib"

# the layout of release 1.0 that the ECO starts from. The two buffers drove only inputs of
# guarded registers, which the new clamp gates now drive, so the ECO stage removes them.
[frozen]
start = "build/medora_trf/final/medora_trf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer11405", "rebuffer1371"]
reason = "the clamp gates take over every load of these two released buffers, which are left without loads and removed"

# Bounds from the patch's own synthesis, as eco/netlist_diff.py derives them in
# build/medora_trf_eco1/eco1/plan.json: 48 new gates, 10 ties and 240 changed register
# inputs; cells added are at most the gates, the ties and one repair buffer for each changed
# input; the cells removed are the released cells that the change leaves without loads; no
# cell moves; the nets rerouted are at most twice the 122 nets that the change touches, the
# tie nets and one buffer net for each changed input, so that the router may move as many
# neighbours aside.
[[goal]]
figure = "cells_added"
max = 298

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 744
