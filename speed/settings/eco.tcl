# hold slack the routed design must keep, in ps: trial 1 signed off at +8.0 ps on the track
# store's register paths, below release 1.0's +9.6 ps, and the router's extraction reads hold
# within 0.1 ps of the sign-off's. The repair overshoots to about 12 ps; a margin of 11 ps
# took 1,520 hold cells and the routed utilization to 56.05%, past the floorplan check.
set eco_hold_margin 9.7

# the hold cells of that margin left four SRAM data inputs with slews of 340 to 500 ps
set eco_repair_after_hold 1
