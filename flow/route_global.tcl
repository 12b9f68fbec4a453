source flow/open_stage.tcl
load_settings repair
load_settings route

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the macros sit flush with the core edge, which puts their M4 pins half a track off the
# kit's M4 tracks, and the router then finds no way into them (DRT-0073); the tracks move
# onto the pins, and the M4 ports on the west edge move onto the tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $macro_pin_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
make_tracks $macro_pin_layer -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
  -y_offset $macro_pin_track_offset -y_pitch [expr {double($y_step) / $dbu}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $macro_pin_layer -location [list $x $y] -force_to_die_boundary
    }
  }
}

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin
if {$recover_slack > 0} {
  source flow/recover.tcl
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# ASAP7's LEF carries no antenna rules, so this finds nothing unless the rules change
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $out/antenna.rpt
}

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt

write_db $out/route_global.odb
write_def $out/route_global.def
