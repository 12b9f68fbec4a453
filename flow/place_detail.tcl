source flow/open_stage.tcl
load_settings repair

# port buffers
# A port that meets logic gets a buffer at its pin. The port keeps its net, and the logic
# moves to a new net on the buffer's other side, so port names survive.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $port_buffer_skip $name] >= 0} continue
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
  if {[llength $iterms] == 0 || [lsearch -glob $masters TIE*] >= 0} continue
  if {![llength [lsearch -all -inline -not -regexp $masters $port_cells]]} continue

  set base [string map {[ _ ] {}} $name]
  set side [expr {[$bterm getIoType] eq "INPUT" ? "buffered" : "unbuffered"}]
  set inner [odb::dbNet_create $block ${base}_$side]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  if {$side eq "buffered"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
puts "port buffers: [llength $port_buffers]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
set_dont_touch [get_cells $port_buffers]

estimate_parasitics -placement
repair_design

# setup against SS and hold against FF, with clocks still ideal
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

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
