source flow/kit.tcl
load_settings common
load_settings floorplan

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(INPUT_DB)

# standard cells after scan (taps included) and macros, at the target utilization and aspect
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set height [expr {sqrt($core_area / $target_aspect)}]
set rows [expr {round($height / $row_height)}]
set sites [expr {round($target_aspect * $rows * $row_height / $site_width)}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, %.1f%% utilization" $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts "set core_sites $sites"
puts "set core_rows $rows"
