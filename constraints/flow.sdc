# clk and scan_clk
# 1039 ps at 962 MHz; a speed grade's build sets CLK_PERIOD_PS
set clk_period 1039
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk scan_clk}]

# the clock mux passes either clk or scan_clk, never both
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# the clock mux select is static in each mode and changes only while both clocks are stopped,
# so the gating check that the timer infers on the mux is dropped
set_disable_inferred_clock_gating [get_cells u_clock_mux.*]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester [at_mean_arrival scan_clk]

# cluster stream, north edge
set cluster_inputs [get_ports {cluster_valid cluster_data[*]}]
set_input_delay {*}$outside -max 470 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 470 [get_ports cluster_ready]
set_output_delay {*}$outside -min 0 [get_ports cluster_ready]

# track stream, south edge
set track_outputs [get_ports {track_valid track_data[*]}]
set_output_delay {*}$outside -max 420 $track_outputs
set_output_delay {*}$outside -min 0 $track_outputs
set_input_delay {*}$outside -max 420 [get_ports track_ready]
set_input_delay {*}$outside -min 0 [get_ports track_ready]

# scan data and test controls, west edge
# unlike the mode files, scan_en and test_mode are timed here rather than held, so that
# placement and repair see the shift paths and buffer the scan enable
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$tester -max 4000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# reset, west edge
# rst_n is asynchronous and enters through the two-flop reset synchronizer, so only its
# wire to the first stage is bounded, at 100 ps from the port, and hold does not apply.
# It is timed from the clock's ideal edge, with no register as reference: a budget from
# the mean arrival would move with the tree's insertion delay, which the bound ignores.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 100 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
