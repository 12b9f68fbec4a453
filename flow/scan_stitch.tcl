source flow/open_stage.tcl
load_settings scan

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes what drives a net that nothing reads any more, and so on backwards
proc remove_unread {net} {
  if {[$net isSpecial] || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

set gate_master [[ord::get_db] findMaster $scan_out_gate]
set test_mode_net [port_net test_mode]

# chain N takes the Nth band of flops from the south, runs east along the band's upper
# half and comes back west along its lower half, so that both ends lie on the west edge
set report [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry [concat $upper $lower] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }

  # scan_out is tied low in the RTL. The chain end reaches the port through an
  # AND with test_mode, because the last flop of a chain may be a data register
  # without reset, which would leave the port unknown after a reset in func mode.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set end_flop [lindex [lindex $lower end] 0]
  lassign [$end_flop getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $out_net
  $bterm connect $out_net
  if {$tie_net ne "NULL"} {
    remove_unread $tie_net
  }
  puts "scan chain $chain: [llength $band] flops"
}
close $report

# supplies of the scan-out gates
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# legal sites now, so that the stitched design can be checked as placed
detailed_placement
check_placement

write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
write_verilog $out/scan_stitch.v
