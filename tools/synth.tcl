source flow/kit.tcl
load_settings common

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# the LVT libraries come first and set the units
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs

set_dont_use $dont_use_cells

# registers pair by name with the RTL and keep the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design

# clock gates behind the clock_gate wrapper stay even where an enable is constant
set icg_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $icg_cells]} {
  set_dont_touch $icg_cells
}
puts "clock gates kept: [llength $icg_cells]"


read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$::env(TOP).v
