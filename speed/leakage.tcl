# leakage at TT of a routed database, total and by threshold voltage
source flow/kit.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs TT] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set by_vt {L 0 R 0 SL 0 macro 0}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    dict set by_vt $vt [expr {[dict get $by_vt $vt] + $power}]
  } else {
    dict set by_vt macro [expr {[dict get $by_vt macro] + $power}]
  }
}
set cells 0
dict for {vt power} $by_vt {
  if {$vt ne "macro"} {
    set cells [expr {$cells + $power}]
  }
  puts [format "leakage %-6s %9.3f uW" $vt [expr {$power * 1e6}]]
}
puts [format "leakage cells  %9.3f uW" [expr {$cells * 1e6}]]
