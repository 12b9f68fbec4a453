source flow/open_stage.tcl
source flow/settings/repair.tcl

estimate_parasitics -placement
repair_design

# setup against SS and hold against FF, with clocks still ideal
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt

write_db $out/place_detail.odb
write_def $out/place_detail.def
write_verilog $out/place_detail.v
