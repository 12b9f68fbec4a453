============================
Medora-TRF integration notes
============================

``medora_trf`` refits the tracks of one TPC sector. The heavy-ion reconstruction
processor carries 36 copies, one for each sector, in a strip between the cluster
finder to the north and the track merger to the south. Each copy is one flat ASAP7
block of 347.76 by 88.56 um with a core of 345.6 by 86.4 um, 12 SRAM macros and
about 58,000 cells (58,394 in the final netlist of sign-off 6, commit ``f74d725``).
It runs on ``clk`` at 962 MHz and shifts its scan chains on ``scan_clk`` at 100 MHz.
It takes a 128-bit packet stream from the cluster finder and sends each fitted track
to the merger as one 256-bit word, one cluster every eight cycles while five or more
tracks are ready at each slot, as when about twelve open tracks send their clusters in
turn (Medora-TRF interface, section Throughput).

These notes give what the chip needs to place, clock, reset, test and supply the
copies. The function and the port protocol are in the Medora-TRF block specification
and in the Medora-TRF interface. Every measured figure names its run. The tables of
pins, clocks, scan chains and power are generated from the build and its sign-off
(``make integration-tables NOTES_RUN="sign-off N, commit HASH"``, defined in
``doc/integration.mk``) and renewed with each release.

Pins
====

Every input goes straight into a register and every output comes from a register, so
the ports carry no combinational path through the block. The exceptions are
``cluster_ready`` and ``track_valid``, which are also gated by the synchronized reset,
and ``scan_out``, which passes an AND gate with ``test_mode``. The position of every
bit is in the final DEF.

.. include:: integration_pins.rst

The sign-off times the data ports with the budgets below, which the chip must keep.
Input and output delays count from the clock's arrival at the register nearest the
mean arrival (section Clocks), with a minimum of 0 ps for hold. The sign-off drives
every input with a BUFx4_ASAP7_75t_R and loads every pin with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode, clock
     - input delay (ps)
     - output delay (ps)
   * - ``cluster_valid``, ``cluster_data``, ``cluster_ready``
     - functional, ``clk``
     - 470
     - 470
   * - ``track_valid``, ``track_data``, ``track_ready``
     - functional, ``clk``
     - 420
     - 420
   * - ``scan_in``, ``scan_out``
     - shift, ``scan_clk``
     - 4000
     - 4000

``rst_n`` has no timing relation to either clock (section Reset). ``scan_en`` and
``test_mode`` are held constant in each mode (section Test).

Clocks
======

``clk`` and ``scan_clk`` enter a clock mux at the root and share the whole tree
behind it, so the two clocks have the same skew. The insertion delay below is the
arrival at each register clock pin, taken midway between its early and late arrival
under the 5% derate, with parasitics extracted from the routed layout. The clock gates
and the SRAM clock pins are left out. The ``clk`` rows come from the project's clock
check (``flow/checks/clock_check.tcl``). That check reads ``clk`` only, and reads the
layout constraints, in which the input delay of ``test_mode`` reaches the
``scan_clk`` network through the mux select. The ``scan_clk`` rows therefore come from
``doc/clock_insertion.tcl``, which counts the same pins in the same way under the
shift constraints. The sign-off's own mean arrival and its bound on the port
registers are given beside them.

.. include:: integration_clocks.rst

The chip's tree should treat the ``clk`` pin of each copy as a sink with the mean
insertion delay of its corner, and the ``scan_clk`` pin likewise, so that the
registers of every copy see the edge together with those of the cluster finder and
the merger. The port budgets of the section Pins count from the register nearest
that mean, which the Medora-TRF hand-off views document names for each corner in its
section Timing models. The last column gives how far the port registers lie from the
mean, against the sign-off's bound. The timing models also give the least and the
greatest insertion delay of the tree. The least is that of the SRAM clock pins, so a
chip tree balanced on those two figures alone would miss the registers' mean.

The skew inside the block is 42.3 ps at SS and 33.9 ps at TT, within the flow's own
bound of 80 ps. Sign-off 6 (commit ``f74d725``) passes setup at SS by +32.3 ps and
hold at FF by +9.6 ps with that skew in place.

Reset
=====

``rst_n`` is asynchronous and active low. It is sampled by a two-flop synchronizer
on the root clock beside the pin, so assertion and release are both synchronous
inside the block and ``rst_n`` needs no timing relation to ``clk``. ``clk`` must run
while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - length
     - at least 4 ``clk`` cycles low
   * - takes effect
     - 2 or 3 ``clk`` edges after ``rst_n`` falls
   * - during reset
     - ``cluster_ready`` and ``track_valid`` are 0. A cluster beat accepted between
       the fall of ``rst_n`` and the synchronized reset is discarded, and an offered
       track word is withdrawn
   * - after release
     - ``cluster_ready`` rises at the earliest in the second cycle after the
       synchronized reset is released
   * - cleared
     - track tables, queue pointers, counts, configuration registers and every valid bit
   * - kept
     - the contents of the map, queue and track-store SRAMs

The configuration registers must be written again after every reset. The
displacement map must be written after power-up and keeps its contents through a
reset. A cluster for a track seeded before the reset is dropped and counted. The
Medora-TRF block specification gives the reasons in its section Reset.

Test
====

Every flip-flop except the two of the reset synchronizer lies in one of 16 scan
chains. ``test_mode`` selects ``scan_clk`` at the root clock mux, and ``scan_en``
selects the scan path of every flop and opens every clock gate. Both are static in
each mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - functional
     - 0
     - 0
     - ``clk``, 962 MHz
   * - shift
     - 1
     - 1
     - ``scan_clk``, 100 MHz

The root clock mux is an AND-OR gate with no glitch protection, so ``test_mode``
must change only while both clocks are stopped low. A shift runs in this order:

1. Stop ``clk`` low and hold ``scan_clk`` low.
2. Raise ``test_mode``, then ``scan_en``.
3. Run ``scan_clk`` at up to 100 MHz. Drive ``scan_in`` and sample ``scan_out``
   within the 4 ns budgets of the section Pins. Hold ``rst_n`` high.
4. Stop ``scan_clk`` low, lower ``scan_en``, then ``test_mode``.
5. Start ``clk``, reset the block, and write the configuration registers and the map
   before functional use, since a shift changes the registers and can write the
   SRAMs.

``scan_out`` is 0 whenever ``test_mode`` is 0. Chain N runs from ``scan_in[N]`` to
``scan_out[N]`` in horizontal band N of the core, counted from 0 at the south, with
``scan_in[N]`` 0.5 um above the band's centre and ``scan_out[N]`` 0.5 um below it.
ASAP7's scan flip-flop has only an inverted output, so each chain inverts once per
flop and once per inverter of the repaired netlist. The last column but one gives
whether the bit at ``scan_out[N]`` is the one shifted into ``scan_in[N]`` or its
complement, as many ``scan_clk`` cycles earlier as the chain has flops.

.. include:: integration_scan.rst

The sign-off times the functional and the shift modes. A capture cycle with
``scan_clk`` (``test_mode`` 1, ``scan_en`` 0) is not one of its modes.

Power
=====

The block is fed from one row of bumps along its centre line. It places these
requirements on the package (Medora-TRF block specification, section Power grid and
bump map):

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - bump row
     - one row on the block's centre line, y = 44.28 um in the die
   * - pitch and order
     - 50 um, VDD and VSS alternating, so each rail has a bump every 100 um
   * - pad
     - 16 um square, over the M9 straps of its rail
   * - phase along the strip
     - any. The sign-off runs each rail at its worst phase, VDD pads centred at
       x = 97, 197 and 297 um and VSS pads at x = 94, 194 and 294 um

The phase differs from copy to copy, because the same layout is placed 36 times and
the package sets where the row falls. In the DEF the supply pins are the M9 straps
of the pin table, and the abstract gives the M8 straps as supply pins as well. Every
copy is fed only from the bumps over it.

.. include:: integration_power.rst

The table above is the power virus (``test=virus``) of sign-off 6, with each SRAM
counted at its specified power alone. The table below gives the paced workload of
commit ``0aeefb8`` and the power virus on the layout of sign-off 5 with the SRAMs at
their specified power, by zone along the strip, from the run record IR at the power
virus. The virus keeps every issue slot and every map bank cycle busy in its window, and its extra power lies mostly in the map zone at
the west end.

.. list-table:: Power by zone and static drop at the worst bump phase, SRAMs at their specified power (layout of sign-off 5, commit ``91d23d4``, run record IR at the power virus)
   :header-rows: 1

   * - item
     - workload
     - virus
   * - front end cells, x below 25 um (mW)
     - 1.61
     - 1.62
   * - map cells, 25 to 125 um (mW)
     - 4.55
     - 6.31
   * - queue cells, 125 to 165 um (mW)
     - 1.06
     - 1.10
   * - engine cells, 165 to 336 um (mW)
     - 9.39
     - 10.20
   * - twelve SRAMs (mW)
     - 22.37
     - 22.39
   * - total (mW)
     - 38.97
     - 41.63
   * - drop on VDD (% of VDD)
     - 1.25
     - 1.33
   * - drop on VSS (% of VDD)
     - 1.06
     - 1.12

The IR limit of the block is 3% per rail at 1.25 times the power-virus power, which
is 2.4% (16.8 mV at 0.7 V) at the virus's own power, because static drop is linear
in current. Sign-off 5 took the workload's activity for it. The sign-off has taken the
virus's window since commit ``79435b6``. The limit covers the block's grid from the
bump pads down, with the pads as ideal sources. The drop in the package and in the
bumps is the chip's share and comes on top of it.

Routing and abutment
====================

The block uses M1 to M7 for its signals and M8 and M9 for its supply grid, which
covers the whole core. The M8 straps run along the strip and the M9 straps across
it, each 2.0 um wide with VDD and VSS alternating 1.0 um apart (Layout flow,
section Power grid). The abstract obstructs M1 to M7 over the whole die and leaves
the gaps between the M8 and M9 straps open. The top must keep its signals out of
those gaps as well, because M8 and M9 over the block carry power only, and place
nothing over the block but the bump pads and their connection to the M9 straps.

The edge table of the section Pins gives what lies at each edge. Copies are placed
side by side along the strip, and their abutment follows from it:

* The west edge carries pins on M4, so the top must leave a routing channel west of
  each copy. The east edge has no pins and no wires of the block in its margin, so
  it can face that channel directly.
* The north and south edges carry the stream pins, and the block's own wires also run
  in their margins. The top keeps its shapes outside the die there.
* The block needs no halo of its own beyond the die. Its core keeps a margin of
  1.08 um (four rows) from the die edge, and the 1.08 um halos of the SRAMs lie
  inside the core.
* The supply shapes end inside the die, as the last column of the edge table gives,
  so the grids of neighbouring copies never meet and no copy feeds another.

Views
=====

The chip receives the block as the hand-off views that ``make views`` builds from the
final layout. The Medora-TRF hand-off views document describes each of them and the
check of the timing models against the flat block. The abstract and the three
timing models of sign-off 6's layout (commit ``f74d725``) are committed with it.

.. list-table::
   :header-rows: 1

   * - view
     - corners
     - made with
   * - LEF abstract
     - none
     - the die outline, the signal pins, the M8 and M9 straps as supply pins, and
       M1 to M7 obstructed over the whole die
   * - Liberty timing models
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - the kit's cell libraries of the corner and the typical SRAM models, the
       functional constraints with their derates, and the views' parasitics of
       the corner
   * - parasitics (SPEF)
     - one extraction, written under the name of each corner
     - the kit's one set of extraction rules and the flow's layer and via resistances
   * - netlists
     - none
     - written from the routed database, without and with supply pins
   * - GDS, constraints
     - none
     - copies of the sign-off's GDS and of the functional and shift constraints

The timing models hold the functional mode only. ``scan_clk``, ``scan_en`` and
``test_mode`` have no arcs in them, so the shift timing of the chip rests on the
budgets of the section Pins and the ``scan_clk`` rows of the section Clocks. The
sign-off extracts the layout again with its own extractor and times setup and hold
at all three corners in both modes. The views' extraction has 8.5% more capacitance
than the sign-off's on sign-off 5's layout (Medora-TRF hand-off views, section
Parasitics).

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0: a configuration
write of a negative value to a variance or noise register stores zero (Medora-TRF
block specification, section Configuration registers). The ECO keeps the ports, the
pins and their order, the outline, the clock tree, the scan chains and the place of
every released cell, so the pin, clock, reset, scan and supply figures above hold for
both releases. Its views are committed in ``views/release_1.1/`` and built by ``make
eco-views`` from the ECO's final database. The abstract of 1.1 is byte-identical with
that of 1.0, so a chip floorplan made with 1.0 takes 1.1 unchanged. The parasitics of
1.1 are one SPEF, ``medora_trf.spef``, which equals the sign-off's own extraction
(the kit has one set of extraction rules, and the sign-off times that one file at
every corner), and its three timing models are built on it.

Release 2.0
-----------

Release 2.0 is the 1002 MHz speed grade of release 1.1: ``clk`` at 998 ps, the same
function, four lanes and one cluster every eight cycles (125 M clusters/s). It drops
into the slot of release 1.0. Die, core, pins with their layers, shapes and order, and
the M8 and M9 supply straps are release 1.0's, and its LEF abstract is byte-identical
with ``views/medora_trf.lef``, so a chip floorplan made with release 1.0 takes it
unchanged. The port budgets of the table above hold unchanged, since the neighbours'
delays are absolute. Its timing models are committed in ``views/release_2.0/`` and built
by ``make grade-views``, with one SPEF from the sign-off's parasitics, as for 1.1. The
package's bump phase of section Supply holds too: the IR estimate of the grade finds its
worst phases at the same places (VDD pads at x = 97, 197 and 297 um, VSS at 94, 194 and
294 um).

Its clock tree is its own, built with release 1.0's trunk and taps. On the grade's final
database the project's clock check reads these figures (``make grade-own-clock``, sign-off
10).

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion
     - spread of the register arrivals
     - skew
     - port registers, worst from the mean
   * - SS
     - 361.6 ps
     - 336.8 to 389.2 ps
     - 52.5 ps
     - +27.6 ps (limit 49.9)
   * - TT
     - 270.5 ps
     - 250.2 to 293.7 ps
     - 43.5 ps
     - +23.2 ps (limit 49.9)

The power virus at 998 ps draws 42.87 mW at TT, of which 23.25 mW in the SRAMs
(sign-off 10), and the static drop at the worst bump phase is 1.52% on VDD and 1.30% on
VSS against 2.4%, with the hot spot at the west end beside the clock root, as in release
1.0. Sign-off 10 gives SIGNOFF PASS for release 2.0, with hold at +10.6 ps at FF and
setup at +35.0 ps at SS in both modes.

Release 3.0
-----------

Release 3.0 is the low-power base of the 1002 MHz part, with release 2.2's function. It
drops into the same slot as releases 2.0 to 2.2: release 1.0's die, core, pins and M8
and M9 straps, and a LEF byte-identical with ``views/medora_trf.lef``. Its timing models
are in ``views/release_3.0/``. The package's bump phase holds, and the worst drop lies
at the same place as in release 2.2.

The supply of the processor is sized by the power virus. Each slice draws the figures
below at TT (the sign-off's power analysis, with each SRAM at its specified power; the
level's own sign-off run and ``make lp-workload-power`` on the layout of ``cc5ef5a``,
against sign-off 11 and ``make eco2-workload-power`` for release 2.2).

.. list-table::
   :header-rows: 1

   * - run
     - release 2.2, one slice
     - release 3.0, one slice
     - release 2.2, 36 slices
     - release 3.0, 36 slices
   * - power virus
     - 43.08 mW
     - 40.78 mW
     - 1,550.7 mW
     - 1,468.0 mW
   * - sustained workload
     - 40.41 mW
     - 38.21 mW
     - 1,454.9 mW
     - 1,375.5 mW
   * - of the virus, SRAMs' specified power
     - 22.92 mW
     - 22.92 mW
     - 824.9 mW
     - 824.9 mW

The static drop at the virus is 1.25% on VDD and 1.06% on VSS, against 1.53% and 1.31%
for release 2.2.

Spare cells and metal fixes
===========================

Release 2.1 drops into the slot of release 1.0 as release 2.0 does: the same die,
core, pins and M8 to M9 straps, and a LEF abstract byte-identical with
``views/medora_trf.lef``. Its timing models are committed in ``views/release_2.1/``.
Its base layers carry 41 spare groups, so that a fix found after the masks are made
can be done in the metal layers alone (Medora-TRF block specification, section Spare
cells). A group sits in one row, fixed, and its cells are named
``spare_NN_KIND_I``. A spare gate is free while its output drives no net, and its
inputs are tied to the group's tie-low cell until a fix takes them.

.. include:: integration_spares.rst

A later metal fix on release 2.1 is made as release 2.2's was (``eco/eco2.mk``):

#. Write the change as a patch to the sources, with a bench test that fails without
   it, and synthesize the patched copy for the proofs.
#. Find the cut by hand in release 2.1's routed netlist: the smallest set of existing
   nets at which the patched equations can be joined, such as a register's enable or a
   clock gate's enable. Write it as a script that finds those nets by query, tracing
   from named objects (registers and clock gates that keep their RTL names), and that
   stops if the netlist around them is not as expected (``eco/negative_gate_cut.tcl``
   for release 2.2). A change found by a resynthesis of the whole patched logic took
   48 spare gates where the cut takes 5 (run record "Release 2.2: metal-only ECO,
   tries").
#. Place each gate beside the logic whose path it lengthens, and read a net that
   arrives late at its own strong driver's wire rather than behind a new tap. On release
   2.1's routed database the stage connects the nearest free spares, removes the
   wiring of the touched nets and routes them again with the fill in place
   (``eco/spare_eco.tcl``). It stops if any cell of the base is added, removed, moved
   or resized, and writes the slack at SS of the sinks and watched pins before, at
   global route and after routing, and the slews of the spares' pins.
#. Prove the cut: the sign-off's ``equiv`` and ``rtl`` against the patched RTL, and
   ``make eco2-equivalence``, which proves the patched synthesis against the patched
   RTL and the final netlist against that synthesis, once with registers free and once
   register by register with the spare flops tied low in a proof copy. The same
   register-by-register proof on release 2.1's netlist must end with a counterexample
   (``make eco2-equivalence-fails``).
#. Sign off with a ``[frozen]`` table against release 2.1's final DEF that keeps
   ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
   ``outline``, and ``layers`` M8, V8 and M9, with goals of 0 cells added, removed,
   moved and resized and a bound on the nets rerouted written from the cut before the
   run.

Release 2.2's fix (the refused gate write) is cut at the gate's clock-gate enable and
at the unknown count's enable, with five spare gates in two groups and 14 nets
rerouted. Its instances and nets are listed with the spare map above; the existing
nets that it reads or whose loads it moves are:

.. list-table::
   :header-rows: 1

   * - net
     - driver in release 2.1
     - role in the cut
   * - ``_053000_``
     - ``_102417_`` (OAI21)
     - E, the gate clock gate's old enable, ``write11 | ~rst_n``; now read by
       ``spare_18_inv_1``
   * - ``net12833``, ``net3291``
     - ``rebuffer17181``, ``rebuffer3291``
     - E's inputs w1 and w2, ``write11 = ~(w1 | w2)``; now also read by
       ``spare_21_nor2_0``
   * - ``net3115``
     - ``rebuffer3115``
     - ``rst_n & head[23]``, the D input of the gate register's bit 23; now also read by
       ``spare_18_aoi22_0`` and ``spare_21_aoi22_0``
   * - ``net2947``
     - ``rebuffer2947``
     - the count's enable, low to count; its two loads in the count's logic now read
       ``eco2_count_enable_n`` from ``spare_21_aoi22_0``

The clock gate ``u_packet_unpacker.g_config[11].u_gate.u_icg`` takes its enable from
``eco2_gate_enable``. On release 2.1
every endpoint of the scheduler, all but one of the output's and all but 53 of the
front end's keep 100 ps of setup slack or more at SS for a later fix (run record
"Release 2.1: spare-cell base", section Control units' slack).

Open items
==========

Sign-off 12 (commit ``2f8f642``) gives SIGNOFF PASS for releases 1.0, 1.1, 2.0, 2.1, 2.2
and 3.0 in one run, and the project's floorplan, clock, scan shift and reset checks pass
on all six layouts. Release 1.1's worst setup slack is +30.0 ps at SS, its hold +9.6 ps
at FF, its drop 1.52% on VDD and 1.29% on VSS at 41.65 mW. The sign-off's IR drop has been analysed
only at the worst bump phase of each rail that the estimate found with the power virus.
The timing models do not hold the shift mode, and no chip router has read the abstract
yet.

The README's Status section says which releases are signed off, by which sign-off and
commit.
