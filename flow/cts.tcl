source flow/open_stage.tcl
load_settings repair
load_settings cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
proc core_x {x} {
  global core dbu
  expr {[$core xMin] / double($dbu) + $x}
}

# the platform's clock wire values are far above M5's
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree while it is built
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set root [$iterm getNet]
  lappend sram_pins $iterm
  $iterm disconnect
}

proc trunk_buffer {name x input} {
  global db block dbu centre_y trunk_buffer
  set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  $inst setLocation [expr {round([core_x $x] * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# trunk from the clock mux at the west edge to the middle of the strip
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set net [trunk_buffer clock_trunk_root 0 $root]
set trunk_nets [list $root $net]
for {set i 1} {$i <= $trunk_repeaters} {incr i} {
  set net [trunk_buffer clock_trunk_$i [expr {$i * $core_width / 2.0 / ($trunk_repeaters + 1)}] $net]
  lappend trunk_nets $net
}
set middle [trunk_buffer clock_trunk_middle [expr {$core_width / 2.0}] $net]
lappend trunk_nets $middle

# halves and taps, at equal wire from the middle
set quarter [expr {$core_width / $trunk_taps}]
set taps {}
foreach half {0 1} {
  set half_net [trunk_buffer clock_trunk_half_$half [expr {(2 * $half + 1) * $core_width / 4.0}] $middle]
  lappend trunk_nets $half_net
  foreach side {0 1} {
    set tap [expr {2 * $half + $side}]
    lappend taps [trunk_buffer clock_tap_$tap [expr {($tap + 0.5) * $quarter}] $half_net]
  }
}

# each sink moves to the tap of the quarter it clocks. A clock gate goes by the mean x of the
# registers behind it, since placement leaves a gate beside its enable logic, up to 200 um
# from them, and the tree builder then moves it out to them.
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set total 0.0
    set count 0
    set front [list [[$inst findITerm GCLK] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set total [expr {$total + [lindex [$load getAvgXY] 1]}]
            incr count
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
    if {$count} {
      set x [expr {$total / $count}]
    }
  }
  set tap [expr {int(($x / double($dbu) - [core_x 0]) / $quarter)}]
  set tap [expr {min(max($tap, 0), $trunk_taps - 1)}]
  $iterm disconnect
  $iterm connect [lindex $taps $tap]
}
detailed_placement

# the builder keeps the trunk as placed and balances everything below the taps, gated
# branches included
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_tree_slew

create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}

# each SRAM gets a buffer of its own, driven from the net above the nearest leaf of the
# ungated register tree, so that it lands at the leaves' latency without loading them
set leaves {}
set front $taps
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && [lsearch $taps $net] < 0} {
        lappend leaves $net
      }
    }
  }
  set front $next
}
set leaves [lsort -unique $leaves]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $driver
        set best $distance
      }
    }
  }
  set parent [[[$nearest getInst] findITerm A] getNet]
  set inst [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clock_sram_buffer_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $iterm connect $net
  puts "[[$iterm getInst] getName] beside [[$nearest getInst] getName], [format %.1f [expr {$best / double($dbu)}]] um away"
  incr index
}

# rst_n is bounded at 100 ps from its pin to the first synchronizer flop, so its port
# buffer and that flop move beside the pin
set reset_pin [$block findBTerm $reset_port]
set pin_box [$reset_pin getBBox]
foreach iterm [[$reset_pin getNet] getITerms] {
  set buffer [$iterm getInst]
  $buffer setLocation [$core xMin] [$pin_box yMin]
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      [$load getInst] setLocation [$core xMin] [$pin_box yMin]
    }
  }
}

detailed_placement
repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_tree_slew

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# cells moved by the tree, clock gates among them, leave long nets behind
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt

write_db $out/cts.odb
write_def $out/cts.def
