include = "signoff/medora_trf.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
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
