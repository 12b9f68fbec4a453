==========
Sign-off 4
==========

The fourth whole sign-off run, made by ``make signoff`` from a clean checkout
of commit ``268a48f``, with the denser power grid of the IR estimate's second
step, the twelfth bench run (``test=order``) and the frozen RTL of ``a0e53bf``.
It took 24 minutes on twelve threads, with ``--record``, which renewed
``runs/signoff.csv``. Every check passes but the throughput goal of the
six-lane plan, and the project's own checks pass.

.. image:: img/routed.png
   :width: 100%

The picture leaves out M8, M9 and the cell outlines. The west end, up to the
queue RAMs, now carries M7 power straps every 0.9 um (cyan).

::

   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  bench        16 of 16 items passed, 827 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1058 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  power        4 of 4 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1291 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN medora_trf (not signed off): 26 passed; open: goals; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record
   floorplan: passed
   clock: passed
   scan_shift: passed
   reset: passed

``lock`` reads as not applicable in the clean checkout only, which has no locked
copy beside it. The worst items:

::

   setup/func/SS    +3.0 ps   rst_n to u_reset_sync.u_stage1/D
   setup/shift/SS   +5.3 ps   rst_n to u_reset_sync.u_stage1/D
   hold/func/FF     +8.2 ps   u_kalman_engine.slot_field[11].slot[1].value[6] to u_track_store.state_data[28]/SI
   drop/VDD         2.3301 % (at most 2.4), 16.3 mV at u_map_fetch.bank[0].u_bank.u_macro (30.262, 22.248)
   drop/VSS         1.9529 % (at most 2.4), 13.7 mV at u_map_fetch.bank[0].u_bank.u_macro (30.262, 21.864)
   mutants          30 of 30 caught, control 20 of 20
   lines, branches  99.8 %, 99.3 %

.. image:: img/ir_signoff.png
   :width: 100%

The sign-off's own drop at every cell supply pin (``make signoff-ir-map``), VDD
above and VSS below, at the worst bump phase of each rail, from blue (none) to
red at 2.4%. The white squares are the bumps that feed the rail. The westmost
map bank stays the worst point, at 16.3 mV on VDD.

Changes since sign-off 3
========================

IR. The grid change and its reasons are in ``runs/ir_estimate.rst``: M7 six
times as dense from the west edge to the queue zone, M6 twice as dense
everywhere, and M5 twice as dense over the map banks. The drop at the worst
phase fell from 2.96% to 2.33% on VDD and from 2.47% to 1.95% on VSS, with the
sign-off still counting 55.0 mW in the twelve SRAMs (their Liberty power and
the specification's 22.0 mW added on top). The worst phases did not move.

Cost. The grid takes 35% of the M6 tracks and 39% of the M7 tracks, against 18%
and 19% before. Global routing ends with 4 tracks of overflow on M3 where it
ended with 1, and detailed routing clears them. Setup fell from +15.0 to +3.0
ps. The worst path is the bound on ``rst_n``, whose budget counts from the mean
clock arrival at the registers: the mean insertion delay at SS rose from 387 to
404 ps (own clock check), and the path itself is the port buffer beside the
pin and 26 ps of cell delay. The worst path of the ``clk`` group has +18.6 ps in
the flow's own extraction.

Bench. ``test=order`` checks the issue order of the scheduler through the order
of the read-out, and writes the map while a cluster is in the engine. It
catches the two mutants that survived until sign-off 3, and the mutant score
rose from 28 to 30 of 30.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 3 (``f833368``)
     - sign-off 4 (``268a48f``)
   * - checks passed, open
     - 25, ir and goals
     - 26, goals
   * - setup slack, SS
     - +15.0 ps
     - +3.0 ps
   * - hold slack, FF
     - +8.8 ps
     - +8.2 ps
   * - IR drop, worst bump phase
     - 2.96% VDD, 2.47% VSS
     - 2.33% VDD, 1.95% VSS
   * - power of the workload
     - 71.1 mW, 55.0 in the SRAMs
     - 71.2 mW, 55.0 in the SRAMs
   * - clock skew, mean insertion at SS (own check)
     - 64.7 ps, 387 ps
     - 72.9 ps, 404 ps
   * - utilization, SLVT share (own check)
     - 55.6%, 10.7%
     - 55.8%, 13.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - global route overflow
     - 1 track
     - 4 tracks

Open
====

The throughput goal of 5.0 cycles per cluster is the six-lane figure; the
block has four lanes, set from the first synthesis, and measures 8.1. It stays
in ``signoff/pending``. The setup margin of 3.0 ps on ``rst_n`` is thin, and
grows with any rise of the clock insertion delay. Not run: IR at bump phases
other than the worst ones found at placement, and the hand-off views.
