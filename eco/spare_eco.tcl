source flow/open_stage.tcl
load_settings repair route eco

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set name $::env(ECO_NAME)

# every cell of the base, to show that none is added, removed, moved or resized
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the plan: spare gates, and the sinks that they take over
set gates {}
set sinks {}
set watched {}
set anchors {}
# a gate with a place ({x y} in database units) goes to the free spare nearest that place;
# one without goes where its drivers and loads pull it
proc spare_gate {gate master pins {anchor {}}} {
  global gates anchors
  lappend gates [list $gate $master $pins]
  if {$anchor ne ""} {
    dict set anchors $gate $anchor
  }
}
proc spare_sink {cell pin reference} {
  global sinks watched
  lappend sinks [list $cell $pin $reference]
  lappend watched [list $cell $pin]
}
# further pins whose slack the report follows
proc spare_watch {cell pin} {
  global watched
  lappend watched [list $cell $pin]
}
source $::env(SPARE_PLAN)

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
proc sink_slack {cell pin} {
  set slack [get_property [get_pins $cell/$pin] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? "none" : [format %.1f $slack]}]
}
set report [open $out/paths.txt w]
puts $report "# sink or watched pin, setup slack at SS (ps): base, global routes, extracted"
foreach sink $watched {
  lassign $sink cell pin
  dict set before "$cell/$pin" [sink_slack $cell $pin]
}
puts "eco: base, setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

global_route -start_incremental

# nets of the plan's references: {pin CELL PIN NET} an existing net, which a gate reads at its
# nearest copy or through a tap buffer; {direct CELL PIN NET} that net itself, on its own wire;
# {port NAME}; {new NAME} a net of the plan; {const 0|1} the group's tie cell
proc reference_net {reference} {
  global block name
  lassign $reference kind first second third
  switch $kind {
    pin -
    direct {
      set inst [$block findInst $first]
      if {$inst ne "NULL" && [[$inst findITerm $second] getNet] ne "NULL"} {
        return [[$inst findITerm $second] getNet]
      }
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "eco: no net for $first/$second ($third)"
      }
      return $net
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
    new {
      set net [$block findNet ${name}_$first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_$first]
      }
      return $net
    }
  }
  error "eco: reference $reference has no net here"
}

# free spare gates by master: a spare is free while its output joins no net
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output ne "" && [$output getNet] eq "NULL"} {
    dict lappend free $master $inst
  }
}

# the sinks' new nets get their loads first, so that the gates that drive them see them
set touched {}
foreach sink $sinks {
  lassign $sink cell pin reference
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set touched [$old getName] $old
  set net [reference_net $reference]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# where each gate goes: the mean of the places of the cells that drive its inputs and of the
# loads of its output, relaxed over the plan's own gates, so that a chain spreads evenly from
# its drivers to its sinks rather than gathering where a wide net's loads lie
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return ""
}
set drives {}
foreach gate $gates {
  lassign $gate gate_name master pins
  foreach connection $pins {
    if {[lindex $connection 1] eq "new" && [lindex $connection 0] in {Y}} {
      dict set drives [lindex $connection 2] $gate_name
    }
  }
}
set fixed {}
set links {}
foreach gate $gates {
  lassign $gate gate_name master pins
  dict set fixed $gate_name {}
  dict set links $gate_name {}
  foreach connection $pins {
    lassign $connection pin kind first
    if {$kind eq "const"} continue
    if {$pin eq "Y"} {
      foreach other $gates {
        foreach load [lindex $other 2] {
          if {[lindex $load 0] ne "Y" && [lrange $load 1 2] eq [list new $first]} {
            dict lappend links $gate_name [lindex $other 0]
          }
        }
      }
      foreach sink $sinks {
        if {[lindex $sink 2] eq [list new $first]} {
          dict lappend fixed $gate_name [[$block findInst [lindex $sink 0]] getLocation]
        }
      }
    } elseif {$kind eq "new"} {
      dict lappend links $gate_name [dict get $drives $first]
    } else {
      set place [driver_place [reference_net [lrange $connection 1 end]]]
      if {$place ne ""} {
        dict lappend fixed $gate_name $place
      }
    }
  }
}
set place {}
foreach gate $gates {
  set points [dict get $fixed [lindex $gate 0]]
  if {[llength $points] == 0} {
    set points [list [list 0 0]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set place [lindex $gate 0] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
dict for {gate_name anchor} $anchors {
  dict set place $gate_name $anchor
}
for {set round 0} {$round < 100} {incr round} {
  foreach gate $gates {
    set gate_name [lindex $gate 0]
    if {[dict exists $anchors $gate_name]} continue
    set points [dict get $fixed $gate_name]
    foreach other [dict get $links $gate_name] {
      lappend points [dict get $place $other]
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set place $gate_name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

proc nearest_free {master x y} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco: no free spare $master left"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_distance]
}

# A released signal is read where a copy of it is driven nearest the gate: its own net or one
# behind buffers or inverter pairs. A copy that is still far away and has little setup slack
# is read through a spare buffer beside its driver, so that the new wire does not load it.
set tap_master BUFx2_ASAP7_75t_L
set tap_reach [expr {20 * 1000}]
set tap_slack 200
set taps {}
proc copies {net} {
  set found [list $net]
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted depth
    set queue [lrange $queue 1 end]
    if {$depth >= 6} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      set next_inverted [expr {$inverted ^ $flip}]
      if {!$next_inverted} {
        lappend found $next
      }
      lappend queue [list $next $next_inverted [expr {$depth + 1}]]
    }
  }
  return $found
}
proc read_net {net x y} {
  global tap_master tap_reach tap_slack taps block name used touched
  set best $net
  set best_distance 1e18
  foreach copy [copies $net] {
    set place [driver_place $copy]
    if {$place eq ""} continue
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best_distance <= $tap_reach} {
    return $best
  }
  set slack 1e9
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$value ne "" && $value ne "INF"} {
        set slack $value
      }
    }
  }
  if {$slack >= $tap_slack} {
    return $best
  }
  if {[dict exists $taps [$best getName]]} {
    return [dict get $taps [$best getName]]
  }
  lassign [driver_place $best] driver_x driver_y
  lassign [nearest_free $tap_master $driver_x $driver_y] buffer distance
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  $input disconnect
  dict set touched [$tie getName] $tie
  $input connect $best
  set tapped [odb::dbNet_create $block ${name}_tap[dict size $taps]]
  [$buffer findITerm Y] connect $tapped
  $buffer setDoNotTouch 1
  dict set touched [$best getName] $best
  dict set touched [$tapped getName] $tapped
  dict set taps [$best getName] $tapped
  lappend used [list tap_[$best getName] [$buffer getName] $tap_master [format %.1f [expr {$driver_x / 1000.0}]] \
    [format %.1f [expr {$driver_y / 1000.0}]] [format %.1f [expr {$distance / 1000.0}]]]
  return $tapped
}

# each gate, in the plan's order, takes the free spare of its master nearest its place
set used {}
foreach gate $gates {
  lassign $gate gate_name master pins
  lassign [dict get $place $gate_name] x y
  lassign [nearest_free $master $x $y] best best_distance
  lassign [$best getLocation] spare_x spare_y
  regexp {^(spare_[0-9]+)_} [$best getName] -> group
  $best setDoNotTouch 0
  foreach connection $pins {
    set pin [lindex $connection 0]
    set reference [lrange $connection 1 end]
    set iterm [$best findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    if {[lindex $reference 0] eq "const"} {
      set net [$block findNet ${group}_tie_[expr {[lindex $reference 1] ? "high" : "low"}]]
      $net setDoNotTouch 0
    } elseif {[lindex $reference 0] in {pin port}} {
      set net [read_net [reference_net $reference] $spare_x $spare_y]
    } else {
      set net [reference_net $reference]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $best setDoNotTouch 1
  lappend used [list $gate_name [$best getName] $master [format %.1f [expr {$x / 1000.0}]] \
    [format %.1f [expr {$y / 1000.0}]] [format %.1f [expr {$best_distance / 1000.0}]]]
}
foreach net [dict values $touched] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set spares [open $out/spares.txt w]
puts $spares "# plan gate, spare cell, master, its place x and y, distance of the spare from it (um)"
foreach entry $used {
  puts $spares [join $entry " "]
}
close $spares
puts "eco: [llength $used] spare gates used, [dict size $touched] nets touched"
set nets [open $out/nets.txt w]
puts $nets "# nets whose wiring the ECO removes and routes again"
foreach net_name [lsort -dictionary [dict keys $touched]] {
  puts $nets $net_name
}
close $nets

# the touched nets lose their wires and are routed again around the others, fill in place
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
foreach sink $watched {
  lassign $sink cell pin
  dict set global "$cell/$pin" [sink_slack $cell $pin]
}
puts "eco: global routes, setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/drc_final.rpt

# the base layers are the base's
set changes 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $base $inst_name]} {
    puts "eco: $inst_name added"
    incr changes
    continue
  }
  if {[dict get $base $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $inst_name moved or resized"
    incr changes
  }
  dict unset base $inst_name
}
incr changes [dict size $base]
if {$changes} {
  error "eco: $changes cells of the base changed"
}

write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
foreach sink $watched {
  lassign $sink cell pin
  puts $report "$cell/$pin [dict get $before $cell/$pin] [dict get $global $cell/$pin] [sink_slack $cell $pin]"
}
close $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap entry $used { lindex $entry 1 }]]] \
  -group_path_count 4 -endpoint_path_count 2 -fields {capacitance slew fanout} > $out/eco_paths.rpt
set slews [open $out/slews.txt w]
puts $slews "# signal pins of the spares used and of the sinks: slew at SS (ps), the router's extraction"
foreach entry $used {
  set inst [$block findInst [lindex $entry 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin_name [lindex $entry 1]/[[$iterm getMTerm] getName]
    puts $slews "$pin_name [format %.1f [get_property [get_pins $pin_name] slew_max]]"
  }
}
foreach sink $sinks {
  lassign $sink cell pin
  puts $slews "$cell/$pin [format %.1f [get_property [get_pins $cell/$pin] slew_max]]"
}
close $slews
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt
puts "eco: final, setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
