source flow/kit.tcl
load_settings common
load_settings cts
set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs [string toupper $corner]] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
if {$::env(CHECK_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(CHECK_PARASITICS)
}

# latency of each register's rising edge, midway between early and late
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set latencies {}
set slews {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set time [latency $pin]
  if {$time eq ""} continue
  dict set latencies [get_full_name $pin] $time
  dict set slews [get_full_name $pin] [get_property $pin slew_max]
}
set times [dict values $latencies]
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set skew [expr {$latest - $earliest}]
set slew [tcl::mathfunc::max {*}[dict values $slews]]
set order [lsort -real -stride 2 -index 1 $latencies]
set earliest_pin [lindex $order 0]
set latest_pin [lindex $order end-1]

# registers below each tap of the trunk, found through the buffers and gates of the tree
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set tap_lines {}
foreach tap [lsort -dictionary $taps] {
  set below {}
  set front [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set pin [string map {\\ ""} "[$cell getName]/[[$load getMTerm] getName]"]
        if {[dict exists $latencies $pin]} {
          lappend below [dict get $latencies $pin]
          continue
        }
        if {[[$cell getMaster] isSequential] && ![string match ICG* [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if {![llength $below]} {
    lappend tap_lines [format "  %s at %.1f ps: no registers" $tap [latency [get_pins $tap/Y]]]
    continue
  }
  lappend tap_lines [format "  %s at %.1f ps: %d registers, %.1f to %.1f ps, mean %.1f ps" $tap \
    [latency [get_pins $tap/Y]] [llength $below] [tcl::mathfunc::min {*}$below] \
    [tcl::mathfunc::max {*}$below] [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]]
}

# registers on port paths, against the mean
set port_registers {}
set inputs [get_ports $port_register_ports -filter "direction == input"]
set outputs [get_ports $port_register_ports -filter "direction == output"]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  set clock_pin [get_full_name [$pin instance]]/CLK
  if {[dict exists $latencies $clock_pin]} {
    dict set port_registers $clock_pin [expr {[dict get $latencies $clock_pin] - $mean}]
  }
}
set period [get_property [get_clocks clk] period]
set window [expr {max($port_register_window, $period * $port_register_window_pct / 100.0)}]
set worst_port ""
set worst_offset 0
dict for {pin offset} $port_registers {
  if {abs($offset) > abs($worst_offset)} {
    set worst_port $pin
    set worst_offset $offset
  }
}

report_clock_skew -clock clk
puts [format "clock check at %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps" \
  $corner $count $mean $earliest $latest]
puts [format "  skew %.1f ps (limit %s)" $skew $clock_skew_limit]
puts [format "  earliest %s at %.1f ps, latest %s at %.1f ps" $earliest_pin $earliest $latest_pin $latest]
foreach line $tap_lines {
  puts $line
}
puts [format "  clock pin slew %.1f ps (limit %s at tt)" $slew $clock_slew_limit]
puts [format "  %d port registers, worst %+.1f ps from the mean at %s (limit %s)" \
  [dict size $port_registers] $worst_offset $worst_port $window]

set failed 0
if {$skew > $clock_skew_limit} {
  puts "FAIL skew"
  set failed 1
}
if {$corner eq "tt" && $slew > $clock_slew_limit} {
  puts "FAIL clock pin slew"
  set failed 1
}
if {abs($worst_offset) > $window} {
  puts "FAIL port registers"
  set failed 1
}
exit $failed
