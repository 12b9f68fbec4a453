source flow/open_stage.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# setup slack at SS of each per-track gate's enable, against that gate's own clock arrival
set floor $::env(GATE_ENABLE_FLOOR)
set total 0
set below 0
foreach unit {g_track g_reserve g_table} {
  set count 0
  set worst ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "\\.${unit}\\\\?\\\[\[0-9\]+\\\\?\\\]\\.u_\[a-z\]+_gate\\.u_icg\$" $name]} continue
    set pins [get_pins -quiet $name/ENA]
    if {[llength $pins] != 1} {
      puts "gate enable: FAIL, $name has no enable pin"
      exit 1
    }
    set slack [get_property $pins slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      puts "gate enable: FAIL, $name/ENA is not timed"
      exit 1
    }
    incr count
    if {$slack < $floor} {
      incr below
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name/ENA
    }
  }
  if {$count != 64} {
    puts "gate enable: FAIL, $count gates of $unit, not 64"
    exit 1
  }
  incr total $count
  puts [format "gate enable %-10s %3d gates, worst %7.1f ps at %s" $unit $count $worst $worst_pin]
}
puts [format "gate enable all %d gates, %d below %d ps" $total $below $floor]
if {$below} {
  puts "gate enable: FAIL, $below enables below $floor ps"
}
