# rails on M1 and M2 follow the rows
set rail_width 0.018

# straps: layer, width, spacing, pitch, offset (um)
set straps {
  M5 0.12 0.072 2.16 1.50
  M6 0.288 0.096 4.32 1.504
  M7 0.288 0.096 10.8 2.0
  M8 1.6 2.0 12.0 2.4
  M9 1.6 2.0 25.0 6.0
}

# vias between M6 and M7 and between M8 and M9 are spread to meet the cut spacing rules
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}

# the kit gives M8 and M9 no resistance, which stops the grid analysis
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
