source flow/kit.tcl
load_settings common floorplan spare
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site [expr {round($site_width * $dbu)}]

# group masters in placing order, and the group's width in sites
set group_masters {}
set group_sites 0
foreach {name count} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend group_masters $master
    incr group_sites [expr {[$master getWidth] / $site}]
  }
}
set group_width [expr {$group_sites * $site}]

# rows, with the spans that placed instances already take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {row left right} {
  global taken
  if {![dict exists $taken $row]} {
    return 1
  }
  foreach span [dict get $taken $row] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# nearest free slot for a group centred on (x, y), in database units: the row and its x
proc find_slot {x y} {
  global rows group_width site
  set best {}
  set best_distance 1e18
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set dy [expr {($y0 + $y1) / 2.0 - $y}]
    if {abs($dy) >= $best_distance} continue
    set last [expr {($x1 - $group_width - $x0) / $site}]
    if {$last < 0} continue
    set start [expr {max(0, min($last, round(($x - $group_width / 2.0 - $x0) / double($site))))}]
    for {set step 0} {$step <= $last} {incr step} {
      set found 0
      foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$index < 0 || $index > $last} continue
        set left [expr {$x0 + $index * $site}]
        set dx [expr {$left + $group_width / 2.0 - $x}]
        if {hypot($dx, $dy) >= $best_distance} continue
        if {[span_free $row $left [expr {$left + $group_width}]]} {
          set best [list $row $left]
          set best_distance [expr {hypot($dx, $dy)}]
          set found 1
        }
      }
      if {$found || $step * $site > $best_distance} break
    }
  }
  return $best
}

# grid points by zone and band
set points {}
foreach {zone span} $zones {
  lassign $span west east
  set pitches [dict get $spare_pitch $zone]
  foreach band $spare_bands pitch $pitches {
    set columns [expr {int(ceil(double($east - $west) / $pitch - 1e-6))}]
    set column_width [expr {double($east - $west) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x + round(($west + ($column + 0.5) * $column_width) * $dbu)}]
      lappend points [list $x [expr {$core_y + round($band * $dbu)}] $zone]
    }
  }
}

set clock_net [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set groups {}

proc place_group {x y why} {
  global block group_masters taken groups clock_net scan_enable
  set slot [find_slot $x $y]
  if {$slot eq ""} {
    error "no room for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $slot row left
  set index [llength $groups]
  set prefix [format spare_%02d $index]
  set box [$row getBBox]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set cursor $left
  set cells {}
  foreach master $group_masters {
    set kind [string tolower [lindex [split [$master getName] x] 0]]
    set number 0
    while {[$block findInst ${prefix}_${kind}_$number] ne "NULL"} {
      incr number
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [$master getWidth]}]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[string match TIEHI* [$master getName]] && $pin eq "H"} {
        $iterm connect $high
      } elseif {[string match TIELO* [$master getName]] && $pin eq "L"} {
        $iterm connect $low
      } elseif {[string match SDFH* [$master getName]]} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          QN { $iterm connect [odb::dbNet_create $block ${prefix}_flop_qn] }
          D { $iterm connect $low }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  dict lappend taken $row [list $left $cursor]
  lappend groups [list $prefix [$box xMin] $left [$box yMin] $cursor [$box yMax] $cells $why]
}

foreach point $points {
  lassign $point x y zone
  place_group $x $y "grid, $zone"
}

# coverage: every row point within reach of a group, sampled every micron along each row;
# a hole gets a group of its own at its worst point
set reach [expr {$spare_reach * $dbu}]
proc worst_point {} {
  global rows groups dbu
  set worst {}
  set worst_distance -1
  set heights [lsort -integer -unique [concat [lmap entry $rows { lindex $entry 2 }] [lmap entry $rows { lindex $entry 4 }]]]
  set sampled {}
  foreach y $heights {
    if {$y == [lindex $heights 0] || $y == [lindex $heights end] || $y - [lindex $sampled end] >= $dbu} {
      lappend sampled $y
    }
  }
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    foreach y $sampled {
      if {$y < $y0 || $y > $y1} continue
      set samples {}
      for {set x $x0} {$x < $x1} {incr x $dbu} {
        lappend samples $x
      }
      foreach x [lappend samples $x1] {
        set nearest 1e18
        foreach group $groups {
          lassign $group name row_x left bottom right top
          set dx [expr {max(0, max($left - $x, $x - $right))}]
          set dy [expr {max(0, max($bottom - $y, $y - $top))}]
          set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $worst_distance} {
          set worst_distance $nearest
          set worst [list $x $y]
        }
      }
    }
  }
  return [list $worst $worst_distance]
}
while {1} {
  lassign [worst_point] worst distance
  puts [format "spare: farthest row point (%.1f, %.1f) um is %.1f um from a group" \
    [expr {[lindex $worst 0] / double($dbu)}] [expr {[lindex $worst 1] / double($dbu)}] [expr {$distance / $dbu}]]
  if {$distance <= $reach} break
  place_group {*}$worst "hole at [lmap value $worst { format %.1f [expr {$value / double($dbu)}] }]"
}

# spare gates and ties keep their masters through every repair; the flop stays free for the
# tree builder, and no repair step sizes registers. Its scan input is left to the stitching.
set spare_area 0.0
foreach group $groups {
  foreach inst [lindex $group 6] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set share [expr {100 * $spare_area / $cell_area}]

set report [open $out/spare_groups.txt w]
puts $report "# group x_um y_um cells placed_for"
foreach group $groups {
  lassign $group name row_x left bottom right top cells why
  puts $report [format "%s %.3f %.3f %s %s" $name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [join [lmap inst $cells { $inst getName }] ,] [string map {" " _} $why]]
}
close $report
puts [format "spare: %d groups of %d cells, %.1f um2, %.2f%% of %.0f um2 of cells" \
  [llength $groups] [llength $group_masters] $spare_area $share $cell_area]
if {$share > $spare_area_limit} {
  error "spare cells take [format %.2f $share]% of the cell area, above $spare_area_limit%"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out/spare.odb
write_def $out/spare.def
