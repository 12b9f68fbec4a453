set scan_chains 16
set scan_out_gate AND2x2_ASAP7_75t_L
