# setup slack kept in hand at every repair before routing, in ps: at 998 ps the routed and
# extracted slack of trial 1 moves from the global route's by more than the gap to close
set setup_margin 10

# hold repairs pad no endpoint that already meets the margin: padded, the grade's routed
# utilization reached 55.98% with 4,060 hold cells, where 1,467 hold it at 55.41%
set hold_options [list $hold_repair_exact_option]

# leakage and area recovery keeps 25 ps of setup slack at global route; at 18 ps the global
# route after the hold repair read 13.6 ps, within 4 ps of the setup margin
set recover_slack 25
