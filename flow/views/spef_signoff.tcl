source flow/kit.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The technology LEF gives the cuts no resistance, so the sign-off's are set, in ohms per
# cut. setRC.tcl has the same values for V1 to V8, in kilohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set raw $::env(VIEWS_DIR)/[file tail $::env(VIEWS_SPEF)].raw
write_spef $raw

# the date goes, so that a rebuild gives the same file
set in [open $raw]
set out [open $::env(VIEWS_SPEF) w]
while {[gets $in line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $out {*DATE ""}
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $raw
