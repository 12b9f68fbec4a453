===========
Sign-off 11
===========

Sign-off 11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``5e26cc7``, with an empty build folder. It built releases 1.0, 1.1, 2.0, 2.1 and 2.2
with their views, and signed off the five levels in two lanes of seven threads (lane 1:
releases 1.0, 2.0 and 2.2; lane 2: releases 1.1 and 2.1), each level followed by the
project's floorplan, clock, scan shift and reset checks on its layout. It is the first
run that signs off releases 2.1 and 2.2. Release 2.2 is the hand cut of try 5 (run
record "Release 2.2: metal-only ECO, tries").

::

   release 1.0: SIGNOFF PASS medora_trf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   release 1.0, floorplan: passed
   release 1.0, clock: passed
   release 1.0, scan_shift: passed
   release 1.0, reset: passed
   release 2.0 (medora_trf_1002): SIGNOFF PASS medora_trf_1002: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.0 (medora_trf_1002), floorplan: passed
   release 2.0 (medora_trf_1002), clock: passed
   release 2.0 (medora_trf_1002), scan_shift: passed
   release 2.0 (medora_trf_1002), reset: passed
   release 2.2 (eco2): SIGNOFF PASS medora_trf_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.2 (eco2), floorplan: passed
   release 2.2 (eco2), clock: passed
   release 2.2 (eco2), scan_shift: passed
   release 2.2 (eco2), reset: passed
   release 1.1 (eco1): SIGNOFF PASS medora_trf_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 1.1 (eco1), floorplan: passed
   release 1.1 (eco1), clock: passed
   release 1.1 (eco1), scan_shift: passed
   release 1.1 (eco1), reset: passed
   release 2.1 (medora_trf_spare): SIGNOFF PASS medora_trf_spare: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.1 (medora_trf_spare), floorplan: passed
   release 2.1 (medora_trf_spare), clock: passed
   release 2.1 (medora_trf_spare), scan_shift: passed
   release 2.1 (medora_trf_spare), reset: passed
   exit 0 at 23:15:34 after 11,591 s

The ``lock`` check is not applicable in a checkout without the lock beside it. The
working checkout gives LOCK PASS (``signoff lock``), with ``signoff/pending`` empty.

Times
=====

.. list-table::
   :header-rows: 1

   * - part
     - started, ended (UTC)
     - time
   * - synthesis, layouts and views of the five releases
     - 20:02, 20:19
     - 17 min
   * - lane 1: release 1.0's sign-off, then its own checks
     - 20:19, 21:03
     - 43.0 min, 1.1 min
   * - lane 1: release 2.0's sign-off, then its own checks
     - 21:03, 22:09
     - 64.9 min, 0.9 min
   * - lane 1: release 2.2's sign-off, then its own checks
     - 22:09, 23:16
     - 65.2 min, 1.2 min
   * - lane 2: release 1.1's sign-off, then its own checks
     - 20:19, 21:28
     - 67.7 min, 1.0 min
   * - lane 2: release 2.1's sign-off, then its own checks
     - 21:28, 22:36
     - 66.9 min, 1.3 min
   * - whole run
     - 20:02, 23:16
     - 193.2 min

Rebuilt layouts
===============

Releases 1.0, 1.1 and 2.0 rebuilt byte-identical with sign-off 10, and release 2.1
with the layout that its probes and the ECO read:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12
     - the same as
   * - release 1.0's final DEF
     - ``e6b8707329b4``
     - sign-off 10
   * - release 1.1's ECO database, final DEF
     - ``e313b98d045f``, ``75d16da4ecb7``
     - sign-off 10
   * - release 2.0's final DEF
     - ``99f10860228f``
     - sign-off 10
   * - release 2.1's final DEF
     - ``ed5782cb7542``
     - the working build of trial 4 (``0e4dac0``), which the sign-off probes and release
       2.2's ECO read
   * - release 2.2's final DEF
     - ``4d7d4224b31b``
     - the working build of try 5 (``5e26cc7``)

Releases 1.0, 1.1 and 2.0
=========================

Their figures equal sign-off 10's: release 1.0 +32.3 ps setup, +9.6 ps hold, 1.51%
drop at 41.55 mW; release 1.1 +30.0 ps, +9.6 ps, 1.52% at 41.65 mW, with 119 cells
added, 2 removed, none moved or resized and 398 nets rerouted; release 2.0 +35.0 ps,
+10.6 ps, 1.52% VDD and 1.30% VSS at 42.87 mW. Their own checks read as in sign-off
10 (skew at SS 42.3, 43.3 and 52.5 ps; 16 of 16 chains; no unknown output after
reset).

Release 2.1
===========

::

   release 2.1 (medora_trf_spare): SIGNOFF PASS medora_trf_spare: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 219 s
   PASS  electrical   13 of 13 items passed, 2533 s
   PASS  slack        36 of 36 items passed, 2537 s
   PASS  ir           2 of 2 items passed, 3728 s
   PASS  mutants      2 of 2 items passed, 4011 s
   figures: setup_slack_ns=0.035177 hold_slack_ns=0.010236 power_mw=43.075 cell_area_um2=9167.8 wire_length_um=4.9933e+05

   frozen   ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
   rebuilt  views/medora_trf.lef equals build/medora_trf_spare/views/medora_trf.lef
   rebuilt  views/release_2.1/medora_trf_{ss,tt,ff}.lib: 0 entries differ
   ir       drop/VDD 1.533 % (at most 2.4), 10.7 mV at clock_sram_buffer_0 (35.856, 42.39)
   ir       drop/VSS 1.306 % (at most 2.4), 9.14 mV at u_clock_mux.u_mux (1.458, 44.28)
   coverage lines 99.769 %, branches 99.323 %; mutants 100 % (30 of 30), control 100 % (20 of 20)

The project's checks on its layout:

::

   PASS  utilization        55.65% (cells 9292 um2, macros 7326 um2) against 53% +- 3
   PASS  vt mix             SLVT on 9.7% of 71877 cells (limit 35%)
   PASS  spare groups       41 groups of 12 cells, 55.0 um2 (0.59% of the cells, limit 0.7%), fixed and of their masters
   PASS  spare reach        farthest row point at (62.9, 24.3) um is 22.9 um from a group (limit 25 um)
   clock check at ss: 10822 registers, insertion 355.4 ps mean, 331.0 to 390.0 ps
     skew 59.0 ps (limit 80)
   scan shift: 16 passed, 0 failed
   reset: 0 errors in 402 cycles after the reset took effect

The utilization of 55.65% is within the floorplan check's 53% plus or minus 3 and 0.05
points over release 2.1's own aim of 55.6% (run record "Release 2.1: spare-cell base").

Release 2.2
===========

::

   release 2.2 (eco2): SIGNOFF PASS medora_trf_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       9 of 9 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 3729 s
   PASS  ir           2 of 2 items passed, 3752 s
   PASS  mutants      2 of 2 items passed, 3911 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: setup_slack_ns=0.035177 hold_slack_ns=0.010242 power_mw=43.076 cell_area_um2=9167.8 wire_length_um=4.9954e+05

   frozen   base_layers, clock_tree, ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
   goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); nets_rerouted 14 (at most 42)
   equiv    10816 of 10816 registers' next states proved equal to the synthesised netlist
   gatesim  final/test=random,negative_gate,seed=1 and seed=2: passes from seed1, seed2, seed3, ones
   electrical slew/func/SS: 0 pins over; worst rebuffer1993/Y 0.2556 ns (at most 0.32)
   rebuilt  views/release_2.2/medora_trf_{ss,tt,ff}.lib: 0 entries differ
   ir       drop/VDD 1.533 % (at most 2.4); drop/VSS 1.306 % (at most 2.4)
   coverage lines 99.77 %, branches 99.323 %; mutants 100 % (30 of 30), control 100 % (20 of 20)

The bench runs ``negative_gate`` at seeds 1 and 2 among the twelve runs, on the RTL
(``bench``) and on the synthesized and final netlists (``gatesim``), and all pass.
Setup slack at SS in func mode on the paths of the cut, from this run's timing of
release 2.1 and release 2.2, in ps:

.. list-table::
   :header-rows: 1

   * - pin
     - release 2.1
     - release 2.2
   * - ``g_config[11].u_gate.u_icg/ENA``
     - +286.4
     - +145.1
   * - ``unknown_count[0]/D``
     - +380.9
     - +185.9
   * - ``unknown_count[1]/D``
     - +313.0
     - +118.3
   * - ``unknown_count[2]/D``
     - +327.0
     - +146.3
   * - ``unknown_count[3]/D``
     - +303.9
     - +109.0
   * - ``unknown_count[4]/D``
     - +266.0
     - +71.5
   * - ``unknown_count[5]/D``
     - +274.1
     - +93.3

The block's worst setup, +35.2 ps on ``rst_n``'s bound, and its hold, +10.2 ps at FF,
are release 2.1's. The project's checks on release 2.2's layout pass as on release
2.1's: 55.65% utilization, SLVT 9.7%, the 41 groups whole and fixed (five of them
partly taken), skew 59.0 ps and mean insertion 355.5 ps at SS, 16 of 16 chains, and
no unknown output after reset.

``runs/signoff.csv``
====================

``--record`` wrote each level's figures to ``runs/signoff.csv`` in the run's checkout;
the file is committed from there. Releases 1.0, 1.1 and 2.0 keep their rows'
values; releases 2.1 and 2.2 get rows of their own.

Failures on the way
===================

None in this run. Before it, release 2.2's try 4 failed setup by 357.8 ps and nine
slews (both listed in ``signoff/pending`` until try 5); the fix is the hand cut of try 5
(``5e26cc7``), whose ``--only`` probe passed and whose two pending rows were removed
before this run.

Release bars
============

``make release`` runs each level's sign-off again with ``--release``, in which an open
item fails. The bars of releases 2.1 and 2.2 ran on this run's build folder after their
levels, side by side, as the commands of ``make release-2.1`` and ``make release-2.2``
(``signoff run signoff/medora_trf_spare.toml --release -j 7`` and the same for
``signoff/medora_trf_eco2.toml``), since their prerequisites were built:

::

   release 2.1:  SIGNOFF PASS medora_trf_spare: 30 passed; not applicable: lock, antenna, levels, faults  (3,817 s)
   release 2.2:  SIGNOFF PASS medora_trf_eco2: 30 passed; not applicable: lock, antenna, levels, faults  (3,948 s)

Releases 1.0, 1.1 and 2.0 rebuilt byte-identical with sign-off 10, whose release bars
passed on those layouts; they were not run again.
