source flow/kit.tcl
load_settings common
load_settings floorplan
load_settings pdn
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(INPUT_DB)

foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with rails on M1 and M2, straps from M5 up and pins on M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# the SRAM supply pins are M4 bars across the macro, reached by M5 straps over it
lassign [lrange $straps 0 4] m5 m5_width m5_spacing m5_pitch m5_offset
foreach master $sram_masters {
  set pitch $m5_pitch
  set offset $m5_offset
  if {[dict exists $macro_m5_pitch $master]} {
    lassign [dict get $macro_m5_pitch $master] pitch offset
  }
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo $macro_halo -grid_over_boundary
  add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen -failed_via_report $out/failed_vias.rpt

check_power_grid -net VDD -floorplanning -error_file $out/vdd_grid.rpt
check_power_grid -net VSS -floorplanning -error_file $out/vss_grid.rpt

write_db $out/pdn.odb
write_def $out/pdn.def
