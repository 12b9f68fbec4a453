source flow/kit.tcl
load_settings common
load_settings ir
set_thread_count $::env(THREADS)
set out $::env(IR_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs TT] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(POWER_SDC)
source $rc_script
foreach {layer resistance} $grid_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement

# activity of a bench test on this netlist; pins that the dump misses are propagated
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power > $out/power.rpt

# SRAMs
set corner [sta::cmd_corner]
set sram_total 0.0
foreach {master power} $sram_power {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    set sram_total [expr {$sram_total + $power}]
  }
}

# With no clock tree yet, the whole root clock net switches on the clock mux alone, which
# would show as one hot cell. Its switching power is shared out over the net's sinks instead,
# where the tree's last buffers will draw it.
set clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]]
set root_net [get_nets -of_objects [get_pins -of_objects $clock_driver -filter "direction == output"]]
lassign [sta::instance_power $clock_driver $corner] internal switching leakage
set_pdnsim_inst_power -inst [get_full_name $clock_driver] -power [expr {$internal + $leakage}]
set sinks [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
set share [expr {$switching / [llength $sinks]}]
foreach inst $sinks {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {[lindex [sta::instance_power $inst $corner] 3] + $share}]
}

# cell power, SRAMs apart
set total 0.0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni [dict keys $sram_power]} {
    set total [expr {$total + [lindex [sta::instance_power $inst $corner] 3]}]
  }
}

# grid geometry: strap centres of each net on M9 (x) and M8 (y)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set bump_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc strap_centres {net layer} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

foreach net {VDD VSS} {
  set m9($net) [strap_centres $net M9]
  set m8($net) [strap_centres $net M8]
}

# bumps of one rail from the first at x = first; a pad feeds the nodes of the net's M9 straps
# under it, and one with no strap of its rail under it feeds nothing
proc bump_sources {net first volts file} {
  global bump_pitch bump_pad bump_y die_left die_right m9 m8
  set half [expr {$bump_pad / 2.0}]
  set x $first
  while {$x - $bump_pitch + $half > $die_left} {
    set x [expr {$x - $bump_pitch}]
  }
  set bumps {}
  set points {}
  set channel [open $file w]
  for {} {$x - $half < $die_right} {set x [expr {$x + $bump_pitch}]} {
    set straps {}
    foreach strap $m9($net) {
      if {abs($strap - $x) <= $half} {
        lappend straps $strap
      }
    }
    if {![llength $straps]} {
      if {$x > $die_left && $x < $die_right} {
        lappend bumps [format "%.1f(open)" $x]
      }
      continue
    }
    lappend bumps [format %.1f $x]
    puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $bump_y $bump_pad $volts]
    foreach strap $straps {
      foreach y $m8($net) {
        if {abs($y - $bump_y) <= $half} {
          lappend points [list $strap $y]
        }
      }
    }
  }
  close $channel
  return [list $bumps $points]
}

# worst drop over the instances' supply pins: drop, x, y
proc worst_drop {file volts} {
  set worst {0.0 0 0}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $channel
  return $worst
}

# phase sweep: VDD bumps at the phase, VSS bumps half a pitch on
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set table [format "%-6s %-8s %-8s  %s\n" phase VDD% VSS% "bumps (VDD; VSS)"]
foreach net {VDD VSS} {
  set worst($net) {-1 0 0 0 {}}
  set open($net) {}
}
for {set phase 0.0} {$phase < $bump_pitch} {set phase [expr {$phase + $phase_step}]} {
  set row [format "%-6.1f" $phase]
  set listed {}
  foreach net {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2.0}]] {
    set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    lassign [bump_sources $net [expr {$phase + $offset}] $volts $out/sources_$net.txt] bumps points
    lappend listed [join $bumps " "]
    if {![llength $points]} {
      append row [format " %-8s" open]
      lappend open($net) $phase
      continue
    }
    analyze_power_grid -net $net -vsrc $out/sources_$net.txt -voltage_file $out/voltage_$net.csv
    lassign [worst_drop $out/voltage_$net.csv $volts] drop x y
    set percent [expr {100.0 * $drop / $supply_voltage}]
    append row [format " %-8.2f" $percent]
    if {$percent > [lindex $worst($net) 0]} {
      set worst($net) [list $percent $phase $x $y $points]
      file copy -force $out/voltage_$net.csv $out/worst_$net.csv
      file copy -force $out/sources_$net.txt $out/worst_sources_$net.txt
    }
  }
  append table "$row  [join $listed {; }]\n"
}
set channel [open $out/phase_sweep.txt w]
puts -nonewline $channel $table
close $channel

# share of the signal tracks that the grid's straps block, over the core
proc track_share {name} {
  global block
  set layer [[[ord::get_db] getTech] findLayer $name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  if {$vertical} {
    lassign [list [$grid getGridX] [$core xMin] [$core xMax] [$core dy]] all lowest highest length
  } else {
    lassign [list [$grid getGridY] [$core yMin] [$core yMax] [$core dx]] all lowest highest length
  }
  set tracks {}
  foreach track $all {
    if {$track >= $lowest && $track <= $highest} {
      lappend tracks $track
    }
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $name} continue
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
        }
        set index [expr {int(floor(double($low - $reach - $first) / $pitch)) + 1}]
        for {} {$first + $index * $pitch < $high + $reach} {incr index} {
          dict lappend spans $index [list $start $end]
        }
      }
    }
  }
  set blocked 0
  dict for {index covered} $spans {
    set reached -1
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span start end
      if {$end <= $reached} continue
      incr blocked [expr {$end - max($start, $reached)}]
      set reached $end
    }
  }
  return [expr {100.0 * $blocked / ([llength $tracks] * double($length))}]
}

# worst phase of each rail, and its feed points on the M9 straps under the pads
set report [format "power for IR: %.1f mW of cells and %.1f mW of SRAMs, %.1f mW in all\n" \
  [expr {$total * 1e3}] [expr {$sram_total * 1e3}] [expr {($total + $sram_total) * 1e3}]]
append report "tracks taken by the grid: [join [lmap name {M5 M6 M7} {format {%s %.1f%%} $name [track_share $name]}] {, }]\n"
foreach net {VDD VSS} {
  if {[llength $open($net)]} {
    append report "$net: no bump reaches a strap of the rail at VDD phases $open($net) um\n"
  }
  lassign $worst($net) percent phase x y points
  if {$percent < 0} continue
  set verdict [expr {$percent <= $ir_limit_pct ? "meets" : "misses"}]
  append report [format "%s: worst drop %.2f%% at VDD phase %.1f um, at (%.1f, %.1f); %s the limit of %.1f%%\n" \
    $net $percent $phase $x $y $verdict $ir_limit_pct]
  append report "$net feed points: [join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\n"
}
set channel [open $out/ir_summary.txt w]
puts -nonewline $channel $report
close $channel
puts $table
puts $report
