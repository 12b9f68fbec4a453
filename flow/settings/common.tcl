set top medora_trf

# cells that neither synthesis nor repair may use
# DFFHQx4 has no scan twin, and scan flops only come from the scan swap
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# SLVT on at most this share of the cells, in percent
set slvt_limit 35

# signals stay on M1 to M7; M8 and M9 carry power only
set signal_layers M2-M7
set top_signal_layer M7
