source flow/open_stage.tcl
load_settings repair

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

proc slack_of {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return ""
  }
  return $slack
}

# worst endpoint of each control unit, and how many endpoints lie below the recovery's floor
foreach unit $recover_control_units {
  set worst ""
  set worst_pin ""
  set count 0
  set below 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {SI SE}} continue
      set slack [slack_of [get_pins [$inst getName]/$pin_name]]
      if {$slack eq ""} continue
      incr count
      if {$slack < $recover_control_slack} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [$inst getName]/$pin_name
      }
    }
  }
  puts [format "control %-18s %5d endpoints, worst %7.1f ps at %s, %d below %d ps" \
    $unit $count $worst $worst_pin $below $recover_control_slack]
}

set worst ""
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} continue
  set slack [slack_of $port]
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
    set worst_port [get_name $port]
  }
}
puts [format "control %-18s worst %7.1f ps at %s" outputs $worst $worst_port]

# the configuration registers' clock-gate enables and the unknown count
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[regexp {^u_packet_unpacker\.g_config\\?\[(\d+)\\?\]\.u_gate\.u_icg$} $inst -> address]} {
    puts [format "enable  %-44s %7.1f ps" "register $address ($inst/ENA)" [slack_of [get_pins $inst/ENA]]]
  } elseif {[regexp {^u_packet_unpacker\.unknown_count\\?\[(\d+)\\?\]} $inst -> bit]} {
    puts [format "count   %-44s %7.1f ps" "unknown count bit $bit ($inst/D)" [slack_of [get_pins $inst/D]]]
  }
}
