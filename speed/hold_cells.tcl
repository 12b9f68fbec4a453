# every hold cell with the worst FF hold path through it (cells.tsv), and every endpoint within
# $HOLD_WINDOW ps of failing hold (endpoints.tsv), for speed/hold_cells.py; the clock skew
# column is the tool's: launch minus capture arrival, plus the CRPR credit, less uncertainty
source flow/open_stage.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

set out $::env(HOLD_OUT)
file mkdir $out
set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 30}]

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} { return "-" }
  return [get_full_name $pin]
}

# one row of path fields, times in ps
proc path_fields {pe} {
  set ps 1e12
  set start [pin_name [$pe startpoint]]
  return [list [pin_name [$pe pin]] $start \
    [format %.2f [expr {[$pe slack] * $ps}]] \
    [format %.2f [expr {[$pe target_clk_delay] * $ps}]] \
    [format %.2f [expr {[$pe clk_skew] * $ps}]] \
    [format %.2f [expr {[$pe check_crpr] * $ps}]]]
}

set fields {endpoint startpoint slack_ps capture_arrival_ps clk_skew_ps crpr_ps}

set file [open $out/cells.tsv w]
puts $file [join [concat {cell master delay_ps} $fields] \t]
set cells 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set a [get_pins $name/A]
  set y [get_pins $name/Y]
  set delay [expr {[get_property $y arrival_min_rise] - [get_property $a arrival_min_rise]}]
  set pe [lindex [find_timing_paths -path_delay min -through $y -group_path_count 1 -scenes ff] 0]
  if {$pe eq ""} {
    set row [concat [list $name $master [format %.2f $delay]] {- - - - - -}]
  } else {
    set row [concat [list $name $master [format %.2f $delay]] [path_fields $pe]]
  }
  puts $file [join $row \t]
  incr cells
}
close $file

set file [open $out/endpoints.tsv w]
puts $file [join $fields \t]
set ends 0
foreach pe [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $window -scenes ff] {
  puts $file [join [path_fields $pe] \t]
  incr ends
}
close $file
puts "hold cells: $cells cells, $ends endpoints below $window ps, in $out"
