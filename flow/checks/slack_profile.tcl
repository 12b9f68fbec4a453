# setup slack at SS of a sign-off run's layout and parasitics, by unit and by threshold
source flow/kit.tcl

set run $::env(SIGNOFF_RUN)
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach lib [glob build/medora_trf/power_views/*.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)
set_propagated_clock [all_clocks]

set limit_ps 50
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit_ps]

# endpoints below each threshold, and the worst of each unit
set below [dict create 0 0 20 0 50 0]
set worst [dict create]
set count [dict create]
foreach path $ends {
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin .] 0]
  if {[string match */* $unit] || ![string match u_* $unit]} {
    set unit ports
  }
  foreach threshold {0 20 50} {
    if {$slack < $threshold} {
      dict incr below $threshold
    }
  }
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    set start [get_full_name [get_property $path startpoint]]
    dict set worst $unit [list $slack $start $pin]
  }
}

# find_timing_paths leaves out the set_max_delay bound of rst_n under -slack_max, so the worst
# slack of every path is printed apart
puts "slack profile: worst slack [format %.1f [worst_slack -max]] ps, bounds included"
puts "slack profile: [llength $ends] endpoints of clocked paths within $limit_ps ps"
foreach threshold {0 20 50} {
  puts [format "endpoints below %2d ps: %d" $threshold [dict get $below $threshold]]
}
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start pin
  puts [format "%-26s %5d endpoints  worst %7.1f ps  %s -> %s" $unit [dict get $count $unit] $slack $start $pin]
}
