source flow/open_stage.tcl
load_settings route

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/drc_final.rpt

# the DEF and the database go out before extraction, which drops the router's patches
write_db $out/route_detail.odb
write_def $out/route_detail.def
write_verilog $out/route_detail.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt
