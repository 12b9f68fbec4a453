# slack kept in hand, in ps; hold is repaired with ideal clocks here and again after the tree
set setup_margin 0
set hold_margin 10

# leakage and area recovery on the global routes after the setup repair (flow/recover.tcl):
# the setup slack in ps that every changed cell must keep at SS, 0 for none, as in release
# 1.0, and the slew in ps that its outputs must stay under
set recover_slack 0
set recover_slew 240

# cells changed at a time; a chunk that takes the worst slack below its start goes back whole
set recover_chunk 2000

# options added to each hold repair before routing (release 1.0 adds none)
set hold_options {}

# buffer at every port that meets logic; the clock ports enter the clock mux, where the tree
# starts, and stay as they are
set port_buffer BUFx4f_ASAP7_75t_L
set port_buffer_skip {clk scan_clk}

# cells a port may meet without a buffer: buffers, inverters and the scan flops of the port
# registers (the reset synchronizer's flops are not scan flops, so rst_n gets a buffer)
set port_cells {^(BUF|INV|SDF)}
