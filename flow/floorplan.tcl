source flow/kit.tcl
load_settings common
load_settings floorplan
load_settings scan
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top

initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $core_margin
source $kit_dir/openRoad/make_tracks.tcl
align_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# places a macro with its west edge at x (core coordinates) on the site grid, snapped
# towards the west or the east, keeps it there and returns its east edge
proc place_on_grid {name x y orientation {snap ceil}} {
  global core_x site_width
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set width [lindex [master_size [$master getName]] 0]
  if {$snap eq "ceil"} {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  } else {
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  }
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  return [expr {$x + $width}]
}

# map banks in mirrored pairs on the south edge, pins facing the channel inside each pair
lassign [dict get $zones map] map_west map_east
set banks [instances_of $map_master]
lassign [master_size $map_master] bank_width bank_height
set pairs [expr {[llength $banks] / 2}]
# each bank may gain up to a site when it is snapped to the grid
set map_channel [expr {floor(($map_east - $map_west - [llength $banks] * ($bank_width + $site_width)) / $pairs / $site_width) * $site_width}]
set x $map_west
foreach {west_bank east_bank} $banks {
  set x [place_on_grid $west_bank $x $core_y MY]
  set x [place_on_grid $east_bank [expr {$x + $map_channel}] $core_y R0]
}

# queue RAMs on the south edge, pins facing each other
lassign [dict get $zones queue] queue_west queue_east
lassign [instances_of $queue_master] west_ram east_ram
lassign [master_size $queue_master] ram_width ram_height
place_on_grid $west_ram [expr {max($queue_west, $x)}] $core_y MY
place_on_grid $east_ram [expr {$queue_east - $ram_width}] $core_y R0 floor

# track store on the north edge, back to back in the middle of the engine zone, pins facing out
lassign [dict get $zones engine] engine_west engine_east
lassign [instances_of $store_master] west_store east_store
lassign [master_size $store_master] store_width store_height
set middle [expr {($engine_west + $engine_east) / 2.0}]
set store_y [expr {$core_top - $store_height}]
set x [place_on_grid $west_store [expr {$middle - $store_width}] $store_y R0]
place_on_grid $east_store $x $store_y MY

# halos, kept clear in global placement too
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {max([$box xMin] - $halo, [$core xMin]) / double($dbu)}]
  set south [expr {max([$box yMin] - $halo, [$core yMin]) / double($dbu)}]
  set east [expr {min([$box xMax] + $halo, [$core xMax]) / double($dbu)}]
  set north [expr {min([$box yMax] + $halo, [$core yMax]) / double($dbu)}]
  create_blockage -region [list $west $south $east $north] -inst [$inst getName]
}

# A build that must keep a released layout's pins (PIN_SOURCE, that layout's floorplan DEF)
# takes every pin's layer, shape and place from it. Placed by interface instead, the pins
# follow the netlist and move between builds.
set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]
if {$pin_source ne ""} {
  set def [open $pin_source]
  set text [read $def]
  close $def
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set scale [expr {$dbu / $def_units}]
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set copied 0
  regsub -all {\n\s+- (?=\S+ \+ NET)} $pins "\x01" pins
  foreach entry [lrange [split $pins "\x01"] 1 end] {
    if {![regexp {^\s*(\S+) \+ NET} $entry -> name]} continue
    regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2
    regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
      [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "pins: $copied copied from $pin_source for [llength [$block getBTerms]] ports"
  }
  puts "pins: $copied copied from $pin_source"
} else {
  # scan pins on the west edge, one pair for each horizontal band of the core, chain 0 at the south
  set band_height [expr {($core_top - $core_y) / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [expr {$core_y + ($chain + 0.5) * $band_height}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
  }

  # clock in the middle of the west edge, on the centre line of the strip
  place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {($core_y + $core_top) / 2.0}]] -force_to_die_boundary

  # the other pins by interface, each group on its own stretch of edge
  foreach {ports edge span} $pin_regions {
    lassign $span from to
    set names {}
    foreach pattern $ports {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![regexp {^(scan_in|scan_out|clk$)} $name]} {
          lappend names $name
        }
      }
    }
    set offset [expr {$edge in {top bottom} ? $core_x : $core_y}]
    set_io_pin_constraint -pin_names $names -region "$edge:[expr {$offset + $from}]-[expr {$offset + $to}]"
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
