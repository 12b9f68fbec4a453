# hold slack the routed design must keep, in ps, against release 1.0's +9.6 ps at sign-off:
# the sign-off read hold from 0.1 ps above to 1.2 ps below the router's extraction (trials
# 1b and 2). The repair pads no endpoint that already meets it: padding took 1,155 cells to
# endpoints that met the margin by up to 20 ps.
set eco_hold_margin 12
set eco_hold_options [list $hold_repair_exact_option]

# hold cells on SRAM data inputs can leave slews of 340 to 500 ps (trial 1b, 11 ps margin)
set eco_repair_after_hold 1
