=========================
Sign-off 8 and sign-off 9
=========================

Sign-off 8 is ``make signoff`` from a clean checkout of commit ``1d506ce`` on
eight threads, with ``--record``. It rebuilt releases 1.0 and 1.1 with the flow
changes that the speed grade needed (the clock period from ``CLK_PERIOD_PS``,
settings through ``load_settings``, the optional pin copy, the optional second
repair in the ECO stage) and signed both off. It was stopped at the speed grade's
level, because the project's floorplan check had meanwhile failed on that
layout's utilization (``runs/speed_trial_1.rst``). Sign-off 9 is ``make
grade-signoff`` from a clean checkout of commit ``478ac7d``, with the grade's hold
margin at 9.7 ps: it builds release 1.0's floorplan for the pins, then the
grade's layout and views, and runs the grade's sign-off and own checks. No single
``make signoff`` has yet given the three verdicts in one run.

Sign-off 8: releases 1.0 and 1.1
================================

::

   release 1.0: SIGNOFF PASS medora_trf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   release 1.0, floorplan: passed
   release 1.0, clock: passed
   release 1.0, scan_shift: passed
   release 1.0, reset: passed
   release 1.1 (eco1): SIGNOFF PASS medora_trf_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 1.1 (eco1), floorplan: passed
   release 1.1 (eco1), clock: passed
   release 1.1 (eco1), scan_shift: passed
   release 1.1 (eco1), reset: passed

Every figure equals sign-off 7's: release 1.0 +32.3 ps setup, +9.6 ps hold,
1.51% drop at 41.55 mW; release 1.1 +30.0 ps, +9.6 ps, 1.52% at 41.65 mW, with
119 cells added, 2 removed, none moved and 398 nets rerouted. ``--record``
rewrote ``runs/signoff.csv`` with the same rows. The builds took 6.5 minutes
(release 1.0, release 1.1 and the grade, with views), release 1.0's sign-off and
own checks 37 minutes and release 1.1's 55.

The working checkout rebuilt the same databases after every flow change of the
grade: the synthesis netlist, the databases of place_global, cts, route_detail
and eco, the final DEF and release 1.1's ECO database and DEF hash the same as
the build of ``de0e183`` before the first change, and sign-off 8's clean build
hashes the same again. The commits after ``1d506ce``
touch only ``speed/``, ``views/release_2.0/`` and documents.

Sign-off 9: release 2.0
=======================

``make grade-signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
``478ac7d``. It took 57.5 minutes: 53 for the sign-off and about 4 for the
layouts, the views and the own checks.

::

   release 2.0 (medora_trf_1002): SIGNOFF FAIL medora_trf_1002 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, levels, faults, record
   release 2.0 (medora_trf_1002), floorplan: passed
   release 2.0 (medora_trf_1002), clock: passed
   release 2.0 (medora_trf_1002), scan_shift: passed
   release 2.0 (medora_trf_1002), reset: passed

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/medora_trf/final/medora_trf.def

Every check but one passed. ``frozen`` could not start, because ``make
grade-signoff`` alone had built only release 1.0's floorplan, for the pins, and
not its final DEF, which the frozen table compares with. In ``make signoff`` that
DEF is built first. Commit ``f3999f6`` makes ``grade-signoff`` build release
1.0's final layout as well. In the same checkout, once that layout was built, the
frozen check was run alone on the same grade layout (``--only frozen``, its own
output folder):

::

   PASS  frozen       4 of 4 items passed, 131 s
           ports, pins, pin_order, outline: 0 changes

Release 1.0's final DEF built there hashes the same as every earlier build
(``e6b8707329b4``).

So release 2.0 is signed off check by check, but not yet by one run that gives
SIGNOFF PASS for it, which the next ``make signoff`` must show.

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 52 s
           58766 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  slack        36 of 36 items passed, 568 s
   PASS  equiv        6 of 6 items passed, 896 s
   PASS  rtl          7 of 7 items passed, 1951 s
   PASS  bench        16 of 16 items passed, 2957 s
   PASS  gatesim      24 of 24 items passed, 2975 s
   PASS  drc          3 of 3 items passed, 2994 s
   PASS  mutants      2 of 2 items passed, 3046 s
   PASS  power        4 of 4 items passed, 3076 s
           total: 43.13 mW on the run test=virus, mode func, corner TT
   PASS  ir           2 of 2 items passed, 3203 s
           drop/VDD: 1.5193 % (at most 2.4), 10.6 mV at clock_trunk_root (1.782, 44.55)
           drop/VSS: 1.3081 % (at most 2.4), 9.16 mV at u_clock_mux.u_mux (1.458, 44.28)
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_cluster=8 ... synth_cells=58856 ... power_mw=43.131 period_ns=0.998 setup_slack_ns=0.035195 hold_slack_ns=0.012137

The size check counts 58,766 cells against its real ceiling of 150,000, 1.5 times
the planned 100,000 of the limits (design review, row 21).

Power and drop
==============

The power virus at 998 ps (the locked bench with the period set) draws 43.13 mW at
TT, against release 1.1's 41.65 mW at 1039 ps. The ratio, 1.036, is nearly that of
the clocks (1.042). The SRAMs take 23.25 mW at their specified power for 998 ps.
The drop stays at 1.52% on VDD and rises from 1.29% to 1.31% on VSS, at
the same worst bump phases, which the grade's IR estimate found again (VDD at x =
97 um, VSS at x = 94 um, each every 100 um). The hot spot is the west end, west of
the first bump: the worst instances are the clock trunk's root and the clock mux at
the west edge, 85 to 90 um from the nearest pad of their rail, as in releases 1.0
and 1.1. The estimate at placement read 2.03% and 1.91% at 55.0 mW, higher than the
sign-off, as before.

.. image:: img/speed_ir.png
   :width: 100%

The picture is the sign-off's drop at each cell, VDD above and VSS below, with
the bumps of the worst phase (``make grade-signoff-ir-map``).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (sign-off 7, 8)
     - release 2.0 (sign-off 9)
   * - period
     - 1039 ps
     - 998 ps
   * - worst setup at SS, every path
     - +30.0 ps
     - +35.2 ps (the ``rst_n`` bound; clocked paths +58.3 ps)
   * - worst hold at FF
     - +9.6 ps
     - +12.1 ps
   * - cells, final netlist
     - 57,894
     - 58,766
   * - routed utilization
     - 55.7%
     - 55.98%
   * - clock skew, sign-off
     - 44.2 ps
     - 49.9 ps
   * - power at the virus, TT
     - 41.65 mW
     - 43.13 mW
   * - drop, VDD and VSS
     - 1.52%, 1.29%
     - 1.52%, 1.31%
   * - coverage, lines and branches
     - 99.77%, 99.32%
     - 99.77%, 99.32%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

``--record`` added the grade's rows to ``runs/signoff.csv``.

Not checked
===========

No single ``make signoff`` has given all three verdicts. The M8, V8 and M9 wiring
was compared with release 1.0's by the frozen check only with a scratch
configuration that adds ``layers = ["M8", "V8", "M9"]`` to the grade's frozen
table, on the trial database of ``c22e3d9``: 0 changes on each layer, where the
same check on M7 and V7 found 3,600 changes, as it must for a new layout.
