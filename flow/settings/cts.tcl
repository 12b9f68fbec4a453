# trunk on the centre line of the strip: repeaters from the west edge to the middle,
# then two halves and four taps, one in the middle of each quarter of the strip
set trunk_repeaters 1
set trunk_taps 4
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_rule clock_trunk

# tree below the taps, in LVT buffers
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_pin clk
set reset_port rst_n

set sram_clock_buffer BUFx4f_ASAP7_75t_L

# slew aimed at on the register clock pins at SS, which leaves the specification's limit
# at TT some room
set clock_tree_slew 40

# clock targets in ps: the builder's skew bound and the bounds of the clock check
set clock_max_skew 30
set clock_skew_limit 80
set clock_slew_limit 60

# the specification lets a port register sit 5% of the period or 30 ps from the mean arrival,
# whichever is larger
set port_register_window_pct 5
set port_register_window 30

# ports whose registers must sit near the mean clock arrival
set port_register_ports {cluster_* track_* scan_in* scan_out*}
