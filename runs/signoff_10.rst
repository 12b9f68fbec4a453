===========
Sign-off 10
===========

Sign-off 10 is ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``6a2e64c``, with an empty build folder. It built releases 1.0, 1.1 and
2.0 with their views, and signed off the three levels one after the other, each
followed by the project's floorplan, clock, scan shift and reset checks on its
layout. It is the first run that gives the three verdicts together. Release 2.0 is
the layout of trial 2g (run record "Speed grade: trial 2, hold repair and routed
area"), with M8, V8 and M9 in its frozen table.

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
   release 2.0 (medora_trf_1002): SIGNOFF PASS medora_trf_1002: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.0 (medora_trf_1002), floorplan: passed
   release 2.0 (medora_trf_1002), clock: passed
   release 2.0 (medora_trf_1002), scan_shift: passed
   release 2.0 (medora_trf_1002), reset: passed
   exit 0 after 11379 s

The ``lock`` check is not applicable in a checkout without the lock beside it. The
working checkout gives LOCK PASS (``signoff lock``), with ``signoff/pending``
empty.

Times
=====

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, layouts and views of the three releases
     - 9.0 min
   * - release 1.0: sign-off, then own checks
     - 46.4 min, 0.9 min
   * - release 1.1: sign-off, then own checks
     - 70.3 min, 0.9 min
   * - release 2.0: sign-off, then own checks
     - 70.0 min, 0.8 min
   * - whole run
     - 189.7 min

Timed runs of CI's sign-off parts, on up to eight threads, ran beside the first
two levels, which makes these times longer than sign-off 8's 37 and 55 minutes on
eight threads.

Releases 1.0 and 1.1
====================

Both rebuilt byte-identical with sign-off 8: the synthesis netlist, the databases
of place_global, cts, route_detail and eco, the final DEF, and release 1.1's ECO
database and DEF have the same SHA-256 (final DEF ``e6b8707329b4``, ECO 1 database
``e313b98d045f``). ``--record`` left their rows of ``runs/signoff.csv`` unchanged.
Release 1.0 reads +32.3 ps setup, +9.6 ps hold, 1.51% drop at 41.55 mW; release
1.1 +30.0 ps, +9.6 ps, 1.52% at 41.65 mW, with 119 cells added, 2 removed, none
moved or resized, and 398 nets rerouted.

Release 2.0
===========

The grade's final DEF hashes the same as the working build of trial 2g
(``99f10860228f``). Its figures against sign-off 9, the layout of ``f5b78c8``:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 9
     - sign-off 10
   * - setup at SS, both modes
     - +35.2 ps
     - +35.0 ps (``rst_n``; worst clocked path +38.9 ps)
   * - hold at FF, both modes
     - +12.1 ps
     - +10.6 ps
   * - placed cells, cell area
     - 69,547, 9,265.1 um2
     - 67,172, 9,087.1 um2
   * - utilization (own floorplan check, all cells but fillers)
     - 55.98%
     - 55.38%
   * - SLVT share (own check)
     - 14.0%
     - 11.8%
   * - power at the virus's window, TT
     - 43.13 mW
     - 42.87 mW
   * - of which SRAMs, clock, leakage
     - 23.25, 4.27, 0.083 mW
     - 23.25, 4.27, 0.068 mW
   * - static drop at the worst bump phase
     - 1.52% VDD, 1.31% VSS
     - 1.52% VDD, 1.30% VSS
   * - clock skew and mean insertion at SS (own check)
     - 51.3 ps, 359.5 ps
     - 52.5 ps, 361.6 ps
   * - wire length
     - 487,071 um
     - 485,319 um

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  frozen       7 of 7 items passed, 218 s
   PASS  ir           2 of 2 items passed, 3646 s
   PASS  mutants      2 of 2 items passed, 3661 s
   figures: ... cell_area_um2=9087.1 wire_length_um=4.8532e+05 power_mw=42.866 period_ns=0.998 setup_slack_ns=0.035003 hold_slack_ns=0.010639

   frozen   ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
   rebuilt  views/medora_trf.lef equals build/medora_trf_1002/views/medora_trf.lef
   rebuilt  views/release_2.0/medora_trf_{ss,tt,ff}.lib: 0 entries differ
   ir       drop/VDD 1.5173 % (at most 2.4), 10.6 mV at clock_sram_buffer_0 (35.856, 42.39)
   ir       drop/VSS 1.2973 % (at most 2.4), 9.08 mV at u_clock_mux.u_mux (1.458, 44.28)

The frozen check now runs in the same run as the other checks, with the three
supply layers in its table, and finds no change. The committed timing models,
rebuilt from the working database of trial 2g, equal the ones this run built, and
``make grade-liberty-check`` passes on that database (36 arcs, worst 1.98 ps
against 3.0 ps). The project's checks on the grade's layout read:

::

   PASS  utilization        55.4% (cells 9212 um2, macros 7326 um2) against 53% +- 3
   PASS  vt mix             SLVT on 11.8% of 71437 cells (limit 35%)
   clock check at ss: 10781 registers, insertion 361.6 ps mean, 336.8 to 389.2 ps
     skew 52.5 ps (limit 80)
   scan shift: 16 passed, 0 failed
   reset: 0 errors in 402 cycles after the reset took effect

``--record`` rewrote the grade's rows of ``runs/signoff.csv`` (cell area, hold,
power, setup and wire length).

Failures on the way
===================

None in this run. Before it, sign-off's slack check on trial 2e read +9.4 ps of hold,
below release 1.0's +9.6 ps, which the ECO stage's margin of 12 ps mended (trial
2g). The frozen check that sign-off 9 could not start runs here because
``make signoff`` builds release 1.0's final layout before the grade's level
(``f3999f6``).

Release bars
============

``make release`` runs each level's sign-off again with ``--release``, in which an
open item fails. Its three levels are targets of their own (``3754b3e``), and were
run on this run's build folder after it, side by side with each other and with CI.

::

   make release-2.0 THREADS=6:  SIGNOFF PASS medora_trf_1002: 30 passed; not applicable: lock, antenna, levels, faults  (4,144 s)
   make release-1.0 THREADS=4:  SIGNOFF PASS medora_trf: 29 passed; not applicable: lock, frozen, antenna, levels, faults  (4,024 s)

   make release-1.1 THREADS=4:  SIGNOFF PASS medora_trf_eco1: 30 passed; not applicable: lock, antenna, levels, faults  (7,304 s)

The three release bars pass, so ``make release`` passes on the three builds.
