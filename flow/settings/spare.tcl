# spare-cell groups of a production base (release 2.1 onwards)

# one group, as master and count; LVT at drive x1 or more, so that a gate can drive 25 um
set spare_group {
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}

# no point of the rows lies further than this from a group, in um
set spare_reach 25

# group bands, as heights above the core's south edge: a sixth of the core from each edge
# and its centre line, so that no row is more than 14.4 um from a band
set spare_bands {14.4 43.2 72.0}

# column pitch by zone and band (south to north), in um. Across a band, 25 um of reach
# leaves sqrt(25^2 - 14.4^2) = 20.4 um each side, so 40 um serves the sparse zones; the
# front end, the scheduler above the queue RAMs and the output register on the engine's
# south edge, where control fixes land, get twice the density or more.
set spare_pitch {
  front_end {12.5 12.5 12.5}
  map {40 40 40}
  queue {25 25 25}
  engine {20 40 40}
}

# spare cells may take at most this share of the cell area, in percent
set spare_area_limit 0.7
