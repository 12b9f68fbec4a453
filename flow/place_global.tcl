source flow/open_stage.tcl
load_settings place

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $out/place_global.odb
write_def $out/place_global.def
