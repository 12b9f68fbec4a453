==========
Sign-off 5
==========

The fifth whole sign-off run, made by ``make signoff`` from a clean checkout of
commit ``91d23d4``, the first with the new bound on ``rst_n``. It took 28
minutes on twelve threads, with ``--record``, which renewed
``runs/signoff.csv``. The sign-off leaves only the throughput goal of the
six-lane plan open. Of the project's own checks, the clock check misses its skew
bound, and the other three pass.

.. image:: img/routed.png
   :width: 100%

::

   PASS  electrical   13 of 13 items passed, 345 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  bench        16 of 16 items passed, 1053 s
   PASS  coverage     3 of 3 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  clocks       10 of 10 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  power        4 of 4 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  routing      6 of 6 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1519 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN medora_trf (not signed off): 26 passed; open: goals; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record
   floorplan: passed
   clock: failed
   scan_shift: passed
   reset: passed

``lock`` reads as not applicable in the clean checkout only. The worst items:

::

   setup/func/SS    +33.2 ps  rst_n to u_reset_sync.u_stage1/D
   hold/func/FF      +9.4 ps  u_kalman_engine.issued[26] to u_kalman_engine.slot_field[12].slot[3].value[13]/SI
   output_setup/SS  +221.5 ps u_packet_unpacker.ready_register/QN to cluster_ready
   drop/VDD         2.3403 % (at most 2.4), 16.4 mV at u_map_fetch.bank[0].u_bank.u_macro (30.262, 22.248)
   drop/VSS         1.9609 % (at most 2.4), 13.7 mV at the same bank
   mutants          30 of 30 caught, control 20 of 20

   clock check at ss: 10781 registers, insertion 392.5 ps mean, 342.4 to 425.8 ps
     skew 83.5 ps (limit 80)
   clock check at tt: 10781 registers, insertion 293.0 ps mean, 254.0 to 319.9 ps
     skew 65.9 ps (limit 80)

.. image:: img/ir_signoff.png
   :width: 100%

The sign-off's drop at every cell supply pin at the worst bump phase, VDD above
and VSS below, from blue (none) to red at 2.4% (``make signoff-ir-map``).

Reset bound
===========

Until sign-off 4, ``rst_n`` had an input delay at the mean clock arrival, like a
port budget, and a bound of 500 ps that ignores the clock latency at the flop.
The room left for the port buffer and the wire was then 500 ps less the mean
insertion delay, some 30 to 40 ps, and it moved with the tree: +3.0 ps at
sign-off 4, and -12.1 ps on a trial layout whose only change was a smaller port
buffer, because the mean arrival there came out 20 ps later. The reset is
asynchronous to the clock, so the constraints now time it from the clock's ideal
edge and bound the port buffer and the wire to the first synchronizer stage at
100 ps. The path takes about 50 ps at SS, and the sign-off notes that ``rst_n`` is
timed by the bound alone.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 4 (``268a48f``)
     - sign-off 5 (``91d23d4``)
   * - setup slack, SS (worst path)
     - +3.0 ps (``rst_n``)
     - +33.2 ps (``rst_n``)
   * - hold slack, FF
     - +8.2 ps
     - +9.4 ps
   * - IR drop, worst bump phase
     - 2.33% VDD, 1.95% VSS
     - 2.34% VDD, 1.96% VSS
   * - clock skew, mean insertion at SS (own check)
     - 72.9 ps, 404 ps
     - 83.5 ps, 393 ps
   * - utilization, SLVT share (own check)
     - 55.8%, 13.1%
     - 55.8%, 10.0%
   * - global route overflow
     - 4 tracks
     - 2 tracks

Open
====

The clock check misses its skew bound of 80 ps at SS by 3.5 ps, and the miss
stands in ``signoff/pending`` under ``clock``. The earliest registers are a few
control flops near the second tap (``u_kalman_engine.read_valid``,
``issued[1]``, ``u_map_fetch.return_valid``) at 342 ps, 50 ps before the mean.
The latest are registers behind the engine's slot clock gates and the seed
registers at up to 426 ps. The tree builder's bound is 30 ps. Its report gives a
tree skew of 90.9 ps at placement, across the four taps of the trunk, and says
the bound leaves no room for routing. A trial with the bound at 57 ps, as the
builder suggests, gave the same tree and 83.1 ps after routing (not committed),
so the spread comes from the balance between the taps, which the builder keeps
as placed, and needs work on the trunk. The sign-off's clock checks (clock pin slew and port
registers within 5% of the period of the mean) pass. The throughput goal stays
open as before. Not run: IR at bump phases other than the worst ones found at
placement, and the hand-off views.
