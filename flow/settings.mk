# synthesis
LANES ?= 4
SYNTH_SDC := constraints/func.sdc

# layout stages read one set of constraints with both clocks and scan left free
FLOW_SDC := constraints/flow.sdc

# the placed stage that the checks and the early sign-off read, and the netlist that is proved
CHECK_STAGE ?= scan_stitch
EARLY_STAGE ?= scan_stitch
PROOF_STAGE ?= place_detail
