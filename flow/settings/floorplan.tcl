# core of 345.6 x 86.4 um in whole sites and rows, 53% and 4:1 from the first
# synthesis at four lanes; the die adds a margin of four rows all round
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_sites 6400
set core_rows 320
set core_margin 1.08
set target_utilization 53
set utilization_tolerance 3
set target_aspect 4.0

# zones along the strip, west to east, as x ranges from the core's west edge
set zones {
  front_end {0 25}
  map {25 125}
  queue {125 175}
  engine {175 345.6}
}
set zone_density_limit 65

# map banks in mirrored pairs, pins facing a channel; queue RAMs facing each other;
# track store back to back with pins facing out, centred in the engine zone
set map_master fakeram7_256x32
set queue_master fakeram_256x64
set store_master fakeram7_64x256

# rows are cut this far from every macro edge, so placement keeps out of the cut
set macro_halo 1.08
set tap_distance 25

# pin edges, with x or y ranges from the core's corner
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_regions {
  {cluster_valid cluster_data[*] cluster_ready} top {0 25}
  {track_valid track_data[*] track_ready} bottom {175 345.6}
  {clk rst_n scan_clk scan_en test_mode scan_in[*] scan_out[*]} left {0 86.4}
}
