source flow/open_stage.tcl
load_settings repair
load_settings route
load_settings eco

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
puts "eco: released, setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# fill is placed again at the end, so it is left out of the comparison
set released {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# nets of the released layout, found from the cell or port that drives them
proc driven_net {kind args} {
  global block
  switch $kind {
    pin {
      lassign $args cell pin name
      set inst [$block findInst $cell]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          return $net
        }
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net for $cell/$pin ($name)"
      }
      return $net
    }
    port {
      # a port's own buffer keeps the port free of other loads
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
}

set new_insts {}
set touched {}
set tie_count 0

# a net for each reference of the plan: released, new, or a constant from a tie cell of its own
proc plan_net {reference} {
  global block db touched tie_count new_insts
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name "$::env(ECO_NAME)_net[string trim [lindex $reference 1] _]"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    const {
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] "$::env(ECO_NAME)_tie$tie_count"]
      set net [odb::dbNet_create $block "$::env(ECO_NAME)_tie_net$tie_count"]
      [$inst findITerm [expr {[lindex $reference 1] ? "H" : "L"}]] connect $net
      lappend new_insts $inst
      incr tie_count
    }
    default {
      set net [driven_net {*}$reference]
    }
  }
  dict set touched [$net getName] $net
  return $net
}

proc eco_cell {name master connections} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [plan_net [lrange $connection 1 end]]
  }
  lappend new_insts $inst
}

set replaced {}
proc eco_sink {cell pin reference} {
  global block replaced
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $reference]
  if {$old ne "NULL"} {
    dict set replaced [$old getName] $old
  }
}

source $::env(ECO_PLAN)
puts "eco: [llength $new_insts] cells added by the plan"

# released logic that drives nothing any more goes, back to registers, macros and ports
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue [dict values $replaced]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
      error "eco: [$inst getName] would be left without loads"
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] ni {POWER GROUND}} {
        lappend inputs $other
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach other $inputs {
    dict set touched [$other getName] $other
    lappend queue $other
  }
}
puts "eco: [llength $removed] released cells removed"

# new cells start at the mean place of the released cells that they connect to
proc place_near {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting $new_insts
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    if {![place_near $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "eco: [llength $left] new cells connect to nothing placed"
  }
  set waiting $left
}

# released cells stay locked in place from here to legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# released cells and nets stay as they are through the repairs, which size the new cells
# and buffer the new nets only
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![string match $::env(ECO_NAME)_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set shifted 0
foreach inst $locked {
  if {[lindex [dict get $released [$inst getName]] 1] ne [$inst getLocation]} {
    incr shifted
  }
}
puts "eco: $shifted released cells moved by the repairs and legalization"

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $added cells added, [llength $removed] removed, [dict size $touched] nets rerouted"

# the touched nets lose their wires and are routed again around the others
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/drc_final.rpt

set report [open $out/changes.tsv w]
puts $report "change\tname"
foreach name $removed {
  puts $report "removed\t$name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $released $name]} {
    puts $report "added\t$name"
    continue
  }
  lassign [dict get $released $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    puts $report "resized\t$name"
  }
  if {$location ne [$inst getLocation]} {
    puts $report "moved\t$name"
  }
}
dict for {name net} $touched {
  puts $report "rerouted\t$name"
}
close $report

# the DEF and the database go out before extraction, which drops the router's patches
set name $::env(ECO_NAME)
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt
