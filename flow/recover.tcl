# registers, clock gates, hold cells, the clock network and the cells at the ports keep their
# masters; every other cell with room moves from SLVT to LVT, then down a size

set block [ord::get_db_block]
set recover_vt_from _ASAP7_75t_SL
set recover_vt_to _ASAP7_75t_L

# cell families of the loaded libraries, smallest first
set family_sizes {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![regexp {^(.*?)x[0-9p]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $name -> family vt]} {
    continue
  }
  set area [get_property $lib_cell area]
  set key $family$vt
  if {![dict exists $family_sizes $key] || [lsearch -index 0 [dict get $family_sizes $key] $name] < 0} {
    dict lappend family_sizes $key [list $name $area]
  }
}
dict for {key sizes} $family_sizes {
  dict set family_sizes $key [lsort -real -index 1 $sizes]
}

proc recover_smaller {master} {
  global family_sizes
  if {![regexp {^(.*?)x[0-9p]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> family vt]} {
    return ""
  }
  set sizes [dict get $family_sizes $family$vt]
  set index [lsearch -index 0 $sizes $master]
  if {$index <= 0} {
    return ""
  }
  return [lindex $sizes [expr {$index - 1}] 0]
}

proc recover_lower_vt {master} {
  global recover_vt_from recover_vt_to
  if {![string match *$recover_vt_from $master]} {
    return ""
  }
  set lower [string range $master 0 end-[string length $recover_vt_from]]$recover_vt_to
  if {[get_lib_cells -quiet */$lower] eq ""} {
    return ""
  }
  return $lower
}

# worst setup slack through a cell's outputs (ps) and their worst slew
proc recover_timing {inst} {
  set slack 1e9
  set slew 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  return [list $slack $slew]
}

proc recover_movable {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE|HB)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# cells in the fan-in of the control units' registers, clock gates and outputs keep a floor of
# their own, so that a later metal fix on them still has slack to spend
set control_cells [dict create]
if {[info exists recover_control_units] && [llength $recover_control_units]} {
  set endpoints {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![regexp {^([^.]+)\.} $name -> unit] || $unit ni $recover_control_units} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend endpoints [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  lappend endpoints {*}[all_outputs]
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    dict set control_cells [get_full_name $cell] 1
  }
  puts "recover: [dict size $control_cells] cells feed $recover_control_units and the outputs"
}

proc recover_floor {inst} {
  global control_cells recover_slack recover_control_slack
  if {[dict exists $control_cells [$inst getName]]} {
    return $recover_control_slack
  }
  return $recover_slack
}

# one pass, in chunks from the most slack down: each candidate takes the master that $pick
# names, and those whose timing then breaks the floor take their old master back
proc recover_pass {pick} {
  global block recover_slack recover_slew recover_chunk
  set floor_wns [expr {min([worst_slack -max], $recover_slack)}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![recover_movable $inst]} continue
    set master [[$inst getMaster] getName]
    set new [$pick $master]
    if {$new eq ""} continue
    lassign [recover_timing $inst] slack slew
    if {$slack >= [recover_floor $inst] + 5} {
      lappend candidates [list $inst $master $new $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]

  set changed {}
  for {set first 0} {$first < [llength $candidates]} {incr first $recover_chunk} {
    set chunk [lrange $candidates $first [expr {$first + $recover_chunk - 1}]]
    foreach entry $chunk {
      lassign $entry inst master new
      replace_cell [$inst getName] $new
    }
    set changed [concat $changed $chunk]
    while {1} {
      set back {}
      set kept {}
      foreach entry $changed {
        lassign [recover_timing [lindex $entry 0]] slack slew
        if {$slack < [recover_floor [lindex $entry 0]] || $slew > $recover_slew} {
          lappend back $entry
        } else {
          lappend kept $entry
        }
      }
      if {[llength $back] == 0 && [worst_slack -max] < $floor_wns} {
        set in_chunk {}
        foreach entry $chunk {
          dict set in_chunk [lindex $entry 0] 1
        }
        set kept {}
        foreach entry $changed {
          if {[dict exists $in_chunk [lindex $entry 0]]} {
            lappend back $entry
          } else {
            lappend kept $entry
          }
        }
      }
      if {[llength $back] == 0} break
      foreach entry $back {
        lassign $entry inst master
        replace_cell [$inst getName] $master
      }
      set changed $kept
    }
  }
  return [llength $changed]
}

set vt_moves [recover_pass recover_lower_vt]
set size_moves [recover_pass recover_smaller]
puts "recover: $vt_moves cells to LVT, $size_moves cells one size down, worst setup slack [format %.2f [worst_slack -max]] ps"
