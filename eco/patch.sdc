# a patch on spare cells is mapped for depth: every spare stage adds a wire of up to 25 um,
# so the fewest levels give the shortest paths
create_clock -name virtual -period 40
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
