==================================
Release 3.0: low-power base trials
==================================

Release 3.0 (level ``medora_trf_lp``, ``make lp``) is release 2.2's function in a
new layout of the 1002 MHz part that must draw at most 41.5 mW in the power
virus's window at TT. The run record "Release 3.0: power of release 2.2, before
any change" measured the starting point and set the expected saving of each
lever. Every trial is the whole flow from synthesis to the final database at four
threads, judged by ``signoff run signoff/medora_trf_lp.toml --only
power,ir,slack,placement,clocks`` with its own ``--out``. Trials after the first
that change only settings restart from the clock tree. The adopted layout is
commit ``cc5ef5a``.

.. image:: img/lp_routed.png

The picture is the adopted routed layout (``make lp-picture``), with the 192
per-track clock gates in red. Placement puts the per-track state of all three
units in the west 60 um, above the first map banks: the queue's gates lie 5 to 57
um from the core's west edge (mean 23 um), the unpacker's 16 to 39 um (mean 26 um)
and the scheduler's 35 to 54 um (mean 44 um).

Trial 1: per-track clock gates
==============================

``lowpower/track_clock_gates.patch`` gives each track's state in the pending
queue (18 flops), the unpacker (5) and the scheduler (3) a clock gate of its own,
192 gates, with release 2.1's layout settings. Under the virus the sequential
power fell from 8.28 to 6.26 mW, as the register report foretold (1.49 mW
expected from the flops, 2.02 mW read, since the gated flops' data pins also
stopped toggling through their hold muxes). The gates themselves cost 0.08 mW,
and the tree grew from 763 to 878 buffers, because the builder put a buffer under
many of the queue's 18-flop gates at its 40 ps slew aim. The power read 41.13 mW,
within the goal, but the cell area was 9,194.4 um2 against release 2.1's 9,167.8
and the routed utilization 55.74%.

::

   PASS  power        4 of 4 items passed, 1258 s
   figures: cell_area_um2=9194.4 power_mw=41.128 setup_slack_ns=0.032851 hold_slack_ns=0.010132

Trials 2 and 3: the tree built for power
========================================

The tree builder's report on trial 1 gave two causes: the leaves aimed at 40 ps of
slew and so drove few pins each (LPN-0154), and the skew bound of 30 ps left it
46 ps short of what it keeps back for legalizing and routing (CTS-0911, which
proposed about 55 ps). Trial 2 aimed the leaves at 50 ps, inside the
specification's 60 ps at TT, with a bound of 55 ps. The tree came out with 643
buffers (565 leaves, from 766) at 38.9 ps of skew, the clock tree's buffers drew
3.40 mW instead of 3.61, and the power read 40.87 mW. The repair on the global
routes, however, upsized 3,018 cells (release 2.1: 1,905), and the area stayed at
9,180.4 um2. Trial 3 kept the same tree with a bound of 40 ps, which the repair
also reads, and upsized 2,691 cells: 9,162.3 um2 at the flow's extraction, setup
+27.0 ps and hold +12.0 ps.

Trial 4: the sign-off's RTL reader
==================================

The first whole sign-off of trial 3 failed ``rtl``::

   ERROR rtl          0 of 1 items passed, 303 s
           error run: read_verilog: yosys exited with 1: .../track_store.v:145: ERROR: syntax
           error, unexpected '@'; ... read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2

The per-track state was still held in arrays (``reg [2:0] write_pointer
[0:63]``) whose entries were now written under 64 different gated clocks, and the
RTL reader's memory mapping leaves such an array as a memory (5 of them). The
patch now declares each track's registers inside its own generate block and
reads the pointers and counts through wire arrays, which leaves no memory; the
function and the flop count are unchanged. The new netlist gave a different tree
(56.1 ps of skew at the builder, 1,998 hold cells against 1,590 in trial 3), and
the recovery on the global routes downsized no cell at all::

   recover: 929 cells to LVT, 0 cells one size down, worst setup slack 20.12 ps

The area was 9,189.6 um2.

Trials 5 and 6: the recovery's chunks
=====================================

A bound of 30 or 55 ps left the tree as it was and gave 9,181.0 and 9,216.3 um2
(trial 5). The cause of the lost recovery was its rollback: the recovery
downsizes its candidates in chunks, and when the worst slack falls below its start
the whole chunk goes back. With the worst endpoint at 20 ps, below the 25 ps
floor, one cell of a 2,000-cell chunk that moved the worst path took back the
other 1,999. Chunks of 250 downsized 6,916 cells (9,171.4 um2) and chunks of 100
downsized 8,246 (9,169.9 um2, trial 6), which is adopted (``lowpower/settings``).
A slew aim of 40 ps with chunks of 100 gave a tree of 28.4 ps with 1,580 hold
cells, but 76 more tree buffers and 203 more repair buffers, and 9,189.7 um2.

.. list-table:: Cell area by kind, um2 (DEF of each final database)
   :header-rows: 1

   * - kind
     - release 2.1
     - trial 1
     - trial 3
     - trial 4
     - trial 6
   * - clock tree buffers
     - 104.2
     - 114.5
     - 91.6
     - 93.9
     - 93.9
   * - clock gates
     - 124.7
     - 185.7
     - 181.8
     - 187.0
     - 187.0
   * - flops
     - 3,945.2
     - 3,945.6
     - 3,945.6
     - 3,945.6
     - 3,945.6
   * - hold cells
     - 107.2
     - 104.9
     - 99.3
     - 126.3
     - 128.8
   * - repair buffers
     - 363.7
     - 393.2
     - 390.9
     - 392.4
     - 379.1
   * - other logic
     - 4,482.9
     - 4,410.4
     - 4,413.1
     - 4,404.5
     - 4,395.6
   * - spare cells
     - 40.1
     - 40.1
     - 40.1
     - 40.1
     - 40.1
   * - total
     - 9,167.8
     - 9,194.4
     - 9,162.3
     - 9,189.6
     - 9,169.9

Power by group
==============

Under the virus, in mW, from the sign-off's power analysis (``make power-groups``
on each run):

.. list-table::
   :header-rows: 1

   * - group
     - release 2.2
     - trial 1
     - trial 2
     - trial 6 (adopted)
   * - clock tree buffers
     - 3.674
     - 3.611
     - 3.399
     - 3.305
   * - clock gates
     - 0.732
     - 0.813
     - 0.773
     - 0.809
   * - sequential
     - 8.282
     - 6.260
     - 6.262
     - 6.325
   * - combinational
     - 7.128
     - 7.177
     - 7.166
     - 7.071
   * - of which hold cells
     - 0.177
     - 0.173
     - 0.163
     - 0.190
   * - SRAM read buses
     - 0.342
     - 0.350
     - 0.351
     - 0.349
   * - SRAM specified power
     - 22.915
     - 22.915
     - 22.915
     - 22.915
   * - total (``power_mw``)
     - 43.076
     - 41.128
     - 40.868
     - 40.777

The adopted layout saves 2.30 mW, 11.4% of the movable 20.16 mW: 1.96 mW of
sequential power, 0.29 mW of clock power (the tree's buffers 0.37 mW less, the
gates 0.08 mW more) and 0.06 mW of combinational power, while its 2,040 hold cells
draw 0.01 mW more than release 2.2's 1,683. By zone the front end falls from
1.577 to 0.366 mW and the map zone from 19.126 to 17.976 mW, where the per-track
state and its gates lie; the queue zone (5.584 to 5.673) and the engine (16.789
to 16.762) stay where they were. The sustained workload
(``make lp-workload-power``) reads 38.207 mW against 40.414 mW, and its cells
(clock, sequential and combinational) 14.967 mW against 17.179 mW, 12.9% less.

Adopted layout, whole run of the level
======================================

``make lp-signoff`` (``cc5ef5a``'s layout, seven threads, 62 minutes) passed 30
checks and failed one::

   PASS  power        4 of 4 items passed, 3391 s
   PASS  ir           2 of 2 items passed, 3578 s
   PASS  gatesim      24 of 24 items passed, 3649 s
   PASS  mutants      2 of 2 items passed, 3738 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for medora_trf_lp: run once with --record, and commit it
   figures: ... cell_area_um2=9169.9 ... power_mw=40.777 period_ns=0.998 setup_slack_ns=0.031685 hold_slack_ns=0.010936

The level had no row in ``runs/signoff.csv`` yet. A second whole run on the same
layout with ``--record`` (``make lp-signoff SIGNOFF_ARGS=--record``, 66 minutes)
wrote it and gave the same figures::

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS medora_trf_lp: 30 passed; not applicable: antenna, levels, faults, record

The project's floorplan, clock, scan shift and reset checks pass on the layout in
both runs.

.. list-table:: Release 3.0 against its aims
   :header-rows: 1

   * - aim
     - bound
     - release 3.0
     - release 2.2
   * - ``power_mw`` at the virus's window, TT
     - 41.5 mW
     - 40.78 mW
     - 43.08 mW
   * - setup at SS, both modes
     - met, the grade's margins before routing
     - +31.7 ps (the ``rst_n`` bound), flow +21.6 ps
     - +35.2 ps
   * - hold at FF, both modes
     - at least +9.6 ps
     - +10.9 ps
     - +10.2 ps
   * - SLVT share (own check)
     - at most 35%
     - 11.2%
     - 9.7%
   * - cell area
     - at most release 2.1's 9,167.8 um2
     - 9,169.9 um2, missed by 2.1 um2
     - 9,167.8 um2
   * - routed utilization (sign-off)
     - at most 55.65%
     - 55.66%, missed by 0.01 points
     - 55.65%
   * - static drop at the virus, worst phase
     - 2.4%, hot spot outside the lanes
     - 1.25% VDD, 1.06% VSS, worst at x = 36 um beside the clock root
     - 1.53%, 1.31%, at the same place
   * - skew (own check, SS)
     - at most 80 ps
     - 62.8 ps, 369.8 ps mean insertion
     - 59.0 ps
   * - per-track gate enables at SS (``make lp-gate-slack``)
     - at least 100 ps
     - +144.4 ps (``u_refit_scheduler.g_table[40]``)
     - none
   * - workload's cell power
     - about 8% below release 2.2's
     - 14.97 mW, 12.9% below
     - 17.18 mW
   * - throughput
     - 8.0 cycles per cluster
     - 8.0
     - 8.0

The mutant pass of this run killed every mutant it drew. The first mutant pass
of release 3.0 (``make lp-mutants`` on trial 1's RTL) drew another set, and two of
its mutants survived, both in the gating logic: the test enable of
``u_pending_queue.g_track[41].u_track_gate`` stuck at 1, and the enable of
``g_track[40]``'s gate stuck at 1. A gate stuck open changes the power and not
the function, so no check of the outputs can see it; they stay listed here and in
the release notes. The locked bench would need a test that sees each per-track
gate closed while its track is idle.

Clock tree and hold cells
=========================

The clock tree report of the adopted layout (``make lp-measure``) shows where the
extra hold cells come from. The flops' insertion runs from 336.5 to 399.6 ps at
SS (skew 63.1 ps), but the SRAMs' clock pins from 293.3 ps: the flow hangs each
SRAM on the net above its nearest leaf buffer, and with this tree
``clock_sram_buffer_8`` sits at level 7, where release 2.2's SRAMs start at 343.6
ps. An SRAM clocked 43 ps before the earliest flop needs hold cells on every input
that a flop drives, and the map zone, where eight of the SRAMs lie, holds 817 hold
cells against 631 in trial 3. The SRAM clock hook-up is the flow's own script,
shared with releases 1.0 to 2.2, and was left unchanged here.

Not run
=======

Trials 2 to 6 were not run through ``gatesim``, ``drc`` and the other layout
checks of the sign-off; only the adopted layout was, in the whole runs of the
level. The hold-cell and read-bus levers were measured, not set: no setting tried
moved hold cells out of the 1,580 to 2,040 range without costing more area in tree
and repair buffers, and the read buses' 0.35 mW were left where placement put
them. Sign-off 12 later built all six levels from one checkout and signed them
off (run record "Sign-off 12").
