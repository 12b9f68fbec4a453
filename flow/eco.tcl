source flow/open_stage.tcl
load_settings repair
load_settings route
load_settings eco

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing and electrical rules on the routed wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: before, setup [format %.2f $setup_slack] ps, hold [format %.2f $hold_slack] ps, $electrical electrical violations"

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $electrical > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

  # paths from the input ports read up to 3.4 ps less hold at sign-off than here, so a base that
  # sets a margin of their own repairs them again, with every other net held
  if {$eco_input_hold_margin > $eco_hold_margin} {
    set port_nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set port_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          dict set port_nets [[[$inst findITerm Y] getNet] getName] 1
        }
      }
    }
    set held {}
    foreach net [$block getNets] {
      if {![dict exists $port_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_timing -hold -hold_margin $eco_input_hold_margin {*}$eco_hold_options
    foreach net $held {
      $net setDoNotTouch 0
    }
  }

  # hold cells on SRAM inputs can land tens of microns from the pin, and only a second
  # repair of slew and capacitance buffers the wire they leave
  if {$eco_repair_after_hold} {
    repair_design
  }

  # every routed cell stays where it is; only new and resized cells are placed
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $touched] nets rerouted"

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
} else {
  puts "eco: nothing to repair"
}

# the DEF and the database go out before extraction, which drops the router's patches
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format end > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end > $out/hold_ff.rpt
