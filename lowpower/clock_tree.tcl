source flow/kit.tcl
load_settings common
load_settings cts
set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# the tree from the clk port, one wave of nets for each level of cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "clock tree: no clk port with a net"
  exit 1
}
set cells {}
set sinks {}
set others {}
set clock_nets {}
set drivers {}
set front [list [$port getNet]]
set depth 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend clock_nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
      if {[$master isBlock]} {
        dict set sinks $pin [list sram $depth]
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$load getMTerm] getName] eq "CLK"} {
          dict set sinks $pin [list flop $depth]
        } else {
          lappend others $pin
        }
        continue
      }
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] [list [$master getName] [expr {$depth + 1}]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          lappend drivers [string map {\\ ""} "[$inst getName]/[[$output getMTerm] getName]"]
        }
      }
    }
  }
  set front $next
  incr depth
}

# every driver in the tree must have parasitics from the file
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  puts "clock tree: no annotation summary after read_spef"
  exit 1
}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
set bare {}
foreach pin [concat clk $drivers] {
  if {[dict exists $unannotated $pin]} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  puts "clock tree: FAIL at $corner, [llength $bare] clock drivers without parasitics (first [lindex $bare 0])"
  exit 1
}

# latency of a pin's rising clk edge, midway between early and late as in the clock check
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set out [open $::env(CLOCK_OUT) w]
puts $out "generator lowpower/clock_tree.tcl"
puts $out "corner $corner"
puts $out "database $::env(INPUT_DB)"
puts $out "parasitics $::env(CLOCK_SPEF)"

dict for {name entry} $cells {
  lassign $entry master level
  puts $out "cell $name $master $level"
}

set missing {}
dict for {pin entry} $sinks {
  lassign $entry kind level
  set time [latency [get_pins $pin]]
  if {$time eq ""} {
    lappend missing $pin
    continue
  }
  puts $out "sink $pin $kind $level [format %.2f $time]"
}
foreach pin $others {
  puts $out "other $pin"
}

# routed length of every net of the tree
set unrouted {}
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set rule [$net getNonDefaultRule]
  puts $out "net [$net getName] [format %.3f [expr {[$wire getLength] / double($dbu)}]] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
}
close $out

if {[llength $missing] || [llength $unrouted]} {
  puts "clock tree: FAIL at $corner, [llength $missing] sinks without a clk arrival (first [lindex $missing 0]),\
    [llength $unrouted] nets without wires (first [lindex $unrouted 0])"
  exit 1
}
puts "clock tree at $corner: [dict size $cells] cells, [dict size $sinks] sinks, [llength $clock_nets] nets"
