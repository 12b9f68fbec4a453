source flow/kit.tcl
load_settings common
load_settings floorplan

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# constraints: every query in the SDC must find something
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  fail "$::env(CHECK_SDC): $query matches nothing"
}

# constraints: no endpoint without a check
if {$::env(CHECK_ENDPOINTS)} {
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    fail "$::env(CHECK_SDC): $count unconstrained endpoints"
    puts $text
  }
}

# macros: inside the core, on the site grid, fixed, and apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    fail "macro $name is off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} {
  fail "12 macros expected, [llength $macros] found"
}

# supplies: every supply pin on its net and every net joined to the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || $result == 0} {
    fail "supply $net is not connected: $result"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

if {[llength $failures]} {
  puts "flow checks: [llength $failures] failed"
  exit 1
}
puts "flow checks: passed"
