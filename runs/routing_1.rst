=========
Routing 1
=========

The first routing of the whole design, from the clock tree of
``clock_tree_1.rst`` through global and detailed routing to the merged GDS.
The figures are from a clean build of commit ``461db3c`` on six threads, in
which global routing with its repair took 32 s, detailed routing with fill and
extraction 26 s (the router itself 14 s) and the GDS merge 8 s.

.. image:: img/routed.png
   :width: 100%

The picture is ``route_detail.def`` of that build, fill included.

Pin access
==========

The first detailed route stopped at once:

::

   [ERROR DRT-0073] No access point for u_track_store.u_state_ram.u_macro/rd_out[0] (fakeram7_64x256).
   1795 pins have none (fakeram7_256x32/addr_in[0] FN: 4, ...)

Every SRAM pin lies on M4 at 12 nm above a multiple of 48 nm from the macro's
origin, and the macros stand on the core edge at 1.08 um (or 40.68 um), so the
pins lie at 36 nm over the M4 pitch, half a track from the kit's M4 tracks at
12 nm. The router's ``-spread_off_track`` did not reach them. Global routing
now moves the M4 tracks to an offset of 36 nm and the M4 ports on the west edge
onto them, by 24 nm each, and the route then finds every pin.

Congestion
==========

Global routing ends with a few tracks of overflow, always at the south-west
corner of the track store's covariance RAM, where its 256 read outputs leave the
west edge from the bottom up and turn south towards the engine:

::

   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   bbox = (228.0000, 39.9000) - (228.5700, 40.4700) on Layer -

.. list-table::
   :header-rows: 1

   * - capacity kept back, M2 to M7
     - overflow (tracks)
     - WNS after repair
   * - 0.5, 0.3, 0.2, 0.2, 0.1, 0.1
     - 6
     - -19.2
   * - 0.3, 0.2, 0.1, 0.1, 0, 0 (kept)
     - 1 to 3
     - -12.2
   * - none
     - 8
     - -18.2
   * - 0.4, 0.2, 0.2, 0.1, 0.1, 0.1
     - 1
     - -23.7
   * - 0.3, 0.3, 0.2, 0.2, 0.1, 0.1
     - 1
     - -13.4
   * - kept, 150 rounds
     - 1
     - -17.2
   * - kept, no cells in 6 by 5.5 um at the corner
     - 3
     - not read

The failing path in each of these was the reset input, before its flop was moved
(``clock_tree_1.rst``). The kept adjustments leave one to three tracks over on
one to three gcell edges, depending on the run's thread count. That is a local
shortage of a track at one corner, with no edge short of tracks, so detailed
routing was started on it, and the router cleared it: no marker of the route
lies near that corner. The floorplan's pin corner is the cause, and it is not
closed at global routing.

Results
=======

Slacks are at SS for setup and at FF for hold, in ps. Global routing reads its
own estimate, and detailed routing reads parasitics extracted from the routed
database, with no coupling.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - cell area (um2)
   * - clock tree
     - +23.4
     - 0
     - +10.0
     - 16,517
   * - global routing and repair
     - +7.5
     - 0
     - +10.1
     - 16,612
   * - detailed routing and fill
     - +21.3
     - 0
     - +8.9
     - 16,612

The routed clock has 63 ps of skew at SS and 52 ps at TT, 43 ps of clock pin
slew at SS and 32 ps at TT, and the registers on port paths lie within 21 ps of
the mean arrival. The route has 487,521 um of wire on M2 to M7 and 650,564
vias, and the rows hold 434,667 filler cells.

The router leaves 16 markers, and its checker lists 660 more that it does not
count. All 676 lie where two SRAMs stand back to back 10 nm apart (14 nm for the
track store) instead of touching: the obstructions of the two macros on M1 to
M4, and the M4 supply bars of one against the obstruction of the other.

::

   Violations left: 4 Metal Spacing on M1, 4 Metal Spacing on M2, 4 Metal Spacing on M3, 4 Metal Spacing on M4.
     4 at ( 50.97 1.08 ) - ( 50.98 43.08 ): pins or wires hemmed in by obstructions or supply wires
     4 at ( 261.40 40.68 ) - ( 261.41 87.48 ): pins or wires hemmed in by obstructions or supply wires

These are for the floorplan to close, by placing each pair of backs exactly
abutted or at least the M1 to M4 spacing apart.

Sign-off on the routed design
=============================

The sign-off's slack and electrical checks ran once, on the final DEF and GDS of
commit ``95bec33``, which had no port buffers yet:

::

   FAIL  electrical   12 of 13 items passed, 193 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: rst_n, scan_out[0], scan_out[10], scan_out[11], scan_out[13] and 11 more
   PASS  slack        36 of 36 items passed, 194 s
   figures: period_ns=1.039 setup_slack_ns=0.042492 hold_slack_ns=0.006463

The clock tree stage now buffers those ports (commit ``e062339``). The checks
were not run again on the build of ``461db3c``, whose flow slacks are 14 ps
worse in setup and 1 ps worse in hold than those of ``95bec33``.

A clean build of commit ``cfde25a``, on the power grid with twice the M7 straps
and wider M6, M8 and M9, routed alike: setup +19.2 ps, hold +9.3 ps, 3 tracks of
overflow at the same corner and the same 16 markers.

Not run: the other sign-off checks, among them routing, DRC, LVS, antenna and
IR drop, on this design. The SRAMs have no layout, so they stand in the GDS as
empty cells, and every figure on a path through them rests on their typical
views and is an estimate.
