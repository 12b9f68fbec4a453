=====================================================
Release 3.0: power of release 2.2, before any change
=====================================================

Release 3.0 must draw at most 41.5 mW in the power virus's window at TT, against
43.08 mW for release 2.2. This record measures release 2.2 as it stands, so that
every change of release 3.0 has its reason in a figure below. All power figures
come from the sign-off's own power analysis of release 2.2's final database, which
annotates every pin, clock pins included, from the simulation of the final netlist.

Runs read
=========

.. list-table::
   :header-rows: 1

   * - run
     - what
     - source
   * - virus
     - the power virus's window, 4,000 cycles (1,151 to 5,143 ns)
     - sign-off 11's release-bar run of release 2.2 (``make release-2.2`` on the
       build of ``5e26cc7``)
   * - workload
     - the sustained workload's window, 20,000 cycles (3,504 to 23,464 ns)
     - ``make eco2-workload-power`` on the same build (1,181 s)
   * - registers
     - the bench's RTL run of both tests with the register probe
     - ``make register-groups`` (8 s)

The tables were made by ``make power-groups``, ``make clock-tree-report`` and
``make hold-cell-report`` (``lowpower/measure.mk``) and checked against the
sign-off's own group figures, which they reproduce to 0.001 mW.

Power by group
==============

In mW. The SRAMs' specified power is ``power.macro_mw`` of the limits for each of
the twelve instances, 22.915 mW, which no implementation moves. What the analysis
gives the SRAMs beyond it is the switching of their read-data buses.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - virus
     - workload
   * - clock tree buffers
     - 763
     - 3.674
     - 3.588
   * - clock gates
     - 191
     - 0.732
     - 0.709
   * - sequential (flops)
     - 10,822
     - 8.282
     - 7.291
   * - combinational, all
     - 55,835
     - 7.128
     - 5.588
   * - of which hold cells
     - 1,683
     - 0.177
     - 0.119
   * - of which repair buffers
     - 5,827
     - 2.935
     - 1.992
   * - leakage (in the rows above)
     -
     - 0.063
     - 0.064
   * - SRAM read buses
     - 12
     - 0.342
     - 0.321
   * - SRAM specified power
     - 12
     - 22.915
     - 22.915
   * - total
     - 67,624
     - 43.076
     - 40.414

The movable part under the virus is 43.076 - 22.915 = 20.16 mW, and the goal asks
for 1.58 mW of it, 7.8%. Leakage is 0.06 mW, so threshold voltage buys nothing.

Power by zone
=============

Virus, in mW, by the cell's centre along the strip (zones of the floorplan
settings: front end 0 to 25 um, map 25 to 125, queue 125 to 175, engine 175 to
345.6).

.. list-table::
   :header-rows: 1

   * - group
     - front end
     - map
     - queue
     - engine
   * - clock
     - 0.479
     - 1.362
     - 0.325
     - 2.242
   * - sequential
     - 1.073
     - 3.065
     - 0.359
     - 3.784
   * - combinational
     - 0.025
     - 2.110
     - 0.704
     - 4.290
   * - SRAMs (specified and buses)
     - 0
     - 12.589
     - 4.195
     - 6.473
   * - total
     - 1.577
     - 19.126
     - 5.584
     - 16.789

The workload's zone totals are 1.562, 17.295, 5.494 and 16.063 mW. The read buses
draw 0.224 of their 0.342 mW in the engine, where the 256-bit covariance bus runs.

Register groups
===============

The register report lists all 237 RTL registers and maps every one of the 10,781
flops. 8,788 flops are behind a clock gate. The ungated groups that change least
are the per-track state, and each of their flops draws 1.21 uW under the virus,
the power of a clock pin that toggles every cycle:

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - gate
     - changes, whole group (virus / workload)
     - changes, one track (virus / workload)
     - power, virus (mW)
   * - ``u_pending_queue.seed_slots``
     - 512
     - none
     - 0.33% / 1.31%
     - 0.01% / 0.02%
     - 0.621
   * - ``u_pending_queue.stored_count``
     - 256
     - none
     - 25.00% / 25.44%
     - 0.39% / 0.40%
     - 0.310
   * - ``u_pending_queue.read_pointer``
     - 192
     - none
     - 12.50% / 12.93%
     - 0.20% / 0.20%
     - 0.229
   * - ``u_pending_queue.write_pointer``
     - 192
     - none
     - 12.50% / 12.93%
     - 0.20% / 0.20%
     - 0.229
   * - ``u_pending_queue.head_cluster``, ``head_seed``
     - 128
     - none
     - 0 / 4.40%, 0 / 0.87%
     - 0 / 0.07%, 0 / 0.01%
     - 0.156
   * - ``u_packet_unpacker.reserved_count``
     - 256
     - none
     - 25.00% / 25.87%
     - 0.39% / 0.40%
     - 0.310
   * - ``u_packet_unpacker.open_tracks``
     - 64
     - none
     - 0 / 0.87%
     - 0 / 0.01%
     - 0.078
   * - ``u_refit_scheduler.busy``
     - 64
     - none
     - 25.00% / 25.00%
     - 0.39% / 0.39%
     - 0.077
   * - ``u_refit_scheduler.live``, ``finished_tracks``
     - 128
     - none
     - 0 / 0.86%
     - 0 / 0.01%
     - 0.156

The gated configuration registers show what a closed gate leaves: their gates
never open in either window, and their 436 flops draw 0.28 uW each under the virus
and 0.15 uW under the workload (the data pins still see the packet head), against
1.21 uW for an ungated flop that does not change. Their 20 gates draw 0.64 uW each.
The sign-off's list of pins without simulated activity is empty. The power figure
therefore credits a closed gate with about 1.0 uW a flop.

Other groups whose gate is open far more often than their value changes, which
release 3.0 leaves as they are: ``u_refit_scheduler.seed_groups``,
``seed_candidate`` and ``seed_checked_track`` (76 flops, gate open 98 to 100%,
change under 1%), and ``u_track_output.finished_groups`` (64 flops, 98% and
0.86%).

Clock tree
==========

The tree is the trunk on the centre line with four taps and the builder's tree
below them, at a skew bound of 30 ps and a slew aim of 40 ps.

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - levels
     - power, virus (mW)
   * - BUFx4f
     - 479
     - 7 to 12
     - 1.496
   * - BUFx6f
     - 222
     - 7 to 12
     - 1.548
   * - BUFx12f
     - 43
     - 7 to 11
     - 0.386
   * - BUFx8
     - 10
     - 7 to 11
     - 0.072
   * - BUFx16f (trunk)
     - 9
     - 2 to 6
     - 0.172
   * - ICG, all sizes
     - 191
     - 7 to 11
     - 0.732

Flops sit 9 to 12 cells from the clock port (3,303, 4,205, 2,975 and 339 at levels
9 to 12). The clock nets hold 23,574 um of routed wire in 956 nets. On the
sign-off's parasitics, insertion runs from 336.6 to 393.3 ps at SS (skew 56.7 ps),
252.3 to 300.8 ps at TT (48.5 ps) and 205.6 to 248.8 ps at FF (43.2 ps). The own
clock check read 59.0 ps at SS with its own extraction in sign-off 11, against its
80 ps bound. The leaf buffers draw 3.0 of the tree's 3.7 mW, and most of it is the
switching of the leaf nets, whose load is the flops' clock pins and their wire.

Hold cells
==========

1,683 cells named by the flow's hold repairs (1,272 HB1xp67, 215 HB2xp67, 183
HB3xp67, 12 HB4xp67, one BUFx2), 107.2 um2, of which 732 in the map zone (the SRAM
inputs) and 760 in the engine. They draw 0.177 mW under the virus and 0.119 mW
under the workload.

Expected savings
================

Each lever's saving under the virus, derived from the figures above before the
first trial:

.. list-table::
   :header-rows: 1

   * - lever
     - pool in release 2.2
     - derivation
     - saving (mW)
   * - a clock gate for each track's pointers, count and seed flags in the
       pending queue
     - 1,152 flops, 1.39 mW
     - left at 0.28 uW a flop, gate open 0.6% of cycles, 64 gates at 0.35 uW
     - 1.05
   * - the same for the unpacker's reserved count and open bit
     - 320 flops, 0.39 mW
     - as above
     - 0.28
   * - the same for the scheduler's busy, live and finished bits
     - 192 flops, 0.23 mW
     - as above
     - 0.16
   * - leaf nets of the free tree
     - 3.67 mW of tree buffers
     - 1,664 of its 10,822 flop pins go behind 192 gates; a tenth of the buffers'
       power, since their wire stays
     - 0.37
   * - tree built to the skew that timing needs
     - 3.67 mW of tree buffers
     - skew bound 30 ps against 57 ps reached and 80 ps allowed; a tenth of the
       buffers' power by fewer and smaller leaf buffers
     - 0.35
   * - hold met first by the tree and placement
     - 1,683 cells, 0.18 mW
     - a third fewer cells
     - 0.06
   * - SRAM read buses kept short
     - 0.34 mW
     - a fifth shorter
     - 0.07
   * - downsizing with cell area no more than release 2.1's
     - 2.94 mW of repair buffers
     - measured
     - 0
   * - total
     -
     -
     - 2.34

The total exceeds the 1.58 mW asked by 0.76 mW. The per-track gates alone are
expected to give 1.49 mW and the whole lever with its leaf nets 1.86 mW. The
head flags of the pending queue (128 flops, 0.16 mW) follow the queue state one
cycle late, so a gate for them needs an enable from the cycle before, and they are
left ungated.
