=====================================================
Speed grade: trial 2, hold repair and routed area
=====================================================

Trial 1b (``runs/speed_trial_1.rst``) closed the grade at 998 ps but left its
routed utilization at 55.98%, 0.02 points inside the floorplan check's 53% plus
or minus 3 and above release 1.0's 55.62%. Its ECO stage added 1,155 hold cells
to a routed database whose hold was +7.9 ps, and hold ended near 12 ps whatever
margin the stage was given. Trial 2 reads the hold repair's work, removes the
cause, recovers area and leakage with the setup slack in hand, and ends at
55.38%. Every trial below starts from trial 1b's databases (``369a53a``, the
layout that sign-off 9 signed), with four threads, in a folder of its own.

What the hold repair did
========================

``make grade-hold-report`` (``speed/hold_cells.tcl`` on the databases before and
after the ECO stage, then ``speed/hold_cells.py``) traces the worst FF hold path
through each hold cell and groups the cells by their endpoint. SRAM inputs are
macro pins, port registers are paths from or to a port, shift paths end on a
scan flop's SI pin, and the track store group is every other endpoint under
``u_track_store``. Skew is the capture clock's arrival less the launch clock's,
after the CRPR credit. The flow's timing is used, at FF.

On trial 1b's ECO stage (margin 9.7 ps):

::

   hold cells before 2905, after 4060, added 1155
   group            mode    cells   ends ends below margin before   slack before min/med/max   slack after min/med/max
   SRAM inputs      func       30     30                        0         12.3 / 25.7 / 28.8        25.1 / 27.1 / 29.5
   port registers   func       75     72                        0         11.5 / 21.9 / 28.7        23.0 / 27.9 / 29.6
   port registers   shift       8      8                        0         23.5 / 24.9 / 27.3                         -
   track store      shift      31     29                        2          7.9 / 17.8 / 20.7        26.1 / 26.3 / 29.2
   rest             func      145    144                        0         13.3 / 22.8 / 28.9        22.9 / 29.4 / 30.0
   rest             shift     866    860                        0         10.1 / 17.2 / 27.6        23.0 / 28.1 / 30.0
   total                     1155   1143                        2

   Cells chosen, with their delay at FF (rise, ps: min / median / max)
     HB1xp67_ASAP7_75t_R        1149  11.3 / 15.0 / 57.8
     BUFx2_ASAP7_75t_SL            6  18.6 / 20.8 / 23.6

   Skew on endpoints below 30 ps before the repair (ps: min / median / max)
   SRAM inputs      func      121             0     -0.9 / 11.8 / 32.8     12.3 / 26.8 / 30.0
   track store      shift     225             2      -0.9 / 0.9 / 22.6      7.9 / 24.4 / 30.0
   rest             func      747             0      4.1 / 13.1 / 33.8     13.3 / 26.3 / 30.0
   rest             shift    6952             0      -4.3 / 0.7 / 32.1     10.1 / 23.6 / 30.0

Only two endpoints missed the margin: the SI pins of
``u_track_store.state_data[58]`` and ``[10]``, at +7.9 and +8.5 ps, where the
chain steps from the ``cov_data`` registers to the ``state_data`` registers on
another clock leaf, with 22.6 and 21.6 ps of skew. The other 1,141 endpoints
that received a cell already met the margin, by 0.4 to 20 ps (median about
8 ps). The repair's default pads endpoints that meet hold narrowly, and the
window it pads reached about 12.5 ps. Three quarters of those cells sit on
shift paths, where the skew is near zero and the data path is one flop's
clock-to-output and a short wire. The only cell it used is HB1xp67 at a median
of 15 ps, so one cell lifts an endpoint from 10 to 20 ps up to 25 to 30 ps.

This is why hold ended near 12 ps whatever the margin. The worst endpoint after
the repair, ``u_kalman_engine.u_recip_y.seed[11]`` at +12.47 ps, received no
cell: it marks where the padding stopped, not the margin. The repairs before
routing did the same, at 6.6 cells for each endpoint that missed (1,643 cells
for 248 endpoints at global route). In all, trial 1b carried 4,060 hold cells,
against 2,728 in release 1.0.

Trials
======

Each trial changes the grade's settings alone (``speed/settings``). Release 1.0
and 1.1 rebuild byte-identical with the changed flow scripts (synthesis
netlist, every stage database, final DEF, ECO 1 database and DEF). Hold cells
are counted on the final DEF, and utilization as the floorplan check counts it.
Setup is the flow's worst at global route (GR) and after routing and
extraction, and hold is the flow's after the ECO stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells (ECO)
     - utilization
     - SLVT
     - setup GR / routed (ps)
     - hold (ps)
   * - 1b
     - sign-off 9's layout
     - 4,060 (1,155)
     - 55.98%
     - 14.0%
     - +35.6 / +35.5
     - +12.5
   * - 2a
     - ECO repair without padding, margin 9.7 and 10.5 ps
     - 2,907 (2), 2,912 (7)
     - 55.75%
     - 14.2%
     - +35.6 / +35.5
     - +10.1, +10.6
   * - 2b
     - the router's power recovery on the routed database, on the global routes,
       and in its routed repair
     - 2,913
     - 55.75%
     - 14.2%
     - +35.6 / +35.5
     - +10.6
   * - 2c
     - the router's option that spends slack beyond the target on area, at global
       route
     - 2,903 (6)
     - 55.88%
     - 18.1%
     - +30.2 / +35.5
     - +11.0
   * - 2d
     - every hold repair without padding (placement, tree, global route, ECO at
       10.5 ps)
     - 1,467 (125)
     - 55.41%
     - 12.7%
     - +20.9 / +24.4
     - +10.3
   * - 2e
     - 2d and the recovery step, floor 25 ps
     - 1,473 (111)
     - 55.35%
     - 11.8%
     - +24.5 / +29.3
     - +10.5
   * - 2f
     - 2d and the recovery step, floor 18 ps
     - 1,475 (110)
     - 55.37%
     - 9.4%
     - +13.6 / +25.3
     - +10.6
   * - 2g
     - 2e with the ECO repair at 12 ps
     - 1,624 (262)
     - 55.38%
     - 11.8%
     - +24.5 / +29.3
     - +12.1

Trial 2a confirmed the cause: without padding the ECO stage needs 2 cells at a
9.7 ps margin, 7 at 10.5 ps. The utilization falls to 55.75%. The rest lies in the
repairs before routing and in the 998 ps netlist, which carry 39 um2 more cell
area than release 1.0's, 11 um2 of it in hold cells.

Trial 2b found that the router's own power recovery changes nothing on this
design. On the global routes it sized cells for area and then took every change
back, since the worst slack fell by 0.07 ps, and on the routed database it made
no change at all. Trial 2c, which lets the setup repair spend slack beyond its
target on area, sized more cells up instead, with 18.1% SLVT. Neither was kept.

Trial 2d takes the padding out of every hold repair. The routed database then
needs 125 cells in the ECO stage, and the design carries 1,467 hold cells in all.
Setup at global route fell to +20.9 ps, still 10.9 ps above the margin. The
layout differs from trial 1b's from the detailed placement on.

The recovery step (``flow/recover.tcl``, run on the global routes after the
setup repair) moves SLVT cells to LVT and then steps cells down a size,
wherever every path through the cell keeps the floor at SS and its output slew
stays under 240 ps. Registers, clock gates, hold cells, the clock network and
port cells keep their masters. It works in chunks from the most slack down,
and puts back any cell whose paths fall under the floor. At a floor of 25 ps
(trial 2e) it moved 650 cells to LVT and 7,545 down a size, and the worst slack
at global route rose to +24.5 ps. At 18 ps (trial 2f) it moved 2,395 cells to
LVT, with 2.4 points less SLVT, but the global route after the hold repair read
+13.6 ps, within 4 ps of the margin. Trial 2e was taken.

Sign-off on trial 2e (``signoff run --only slack,electrical,clocks``) read +35.0
ps of setup (the ``rst_n`` bound, the worst clocked path +38.9 ps) but +9.4 ps
of hold at FF, from ``u_refit_scheduler.seed_t[12]`` to the SI pin of
``u_kalman_engine.lanes[0].u_lane.addend_product[2]``. The flow read +10.6 ps on
that path, 1.2 ps more than the sign-off. On trial 1b the two read within 0.4 ps.
Trial 2g repairs hold to 12 ps in the ECO stage, which adds 151 cells on the
endpoints between 10.5 and 12 ps:

::

   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 212 s
   figures: period_ns=0.998 setup_slack_ns=0.035003 hold_slack_ns=0.010639

   Startpoint: u_pending_queue.g_buffer[3].entry[39]$_DFF_P_
   Endpoint: u_trilinear_interpolator.z_point[9][9]$_DFF_P_
                                           0.0106   slack (MET)

Hold is +10.6 ps in both modes, 1.0 ps above release 1.0's +9.6 ps. The
frozen check, run alone with M8, V8 and M9 in its table, passes 7 of 7 items
with 0 changes, and the floorplan, clock, scan shift and reset checks pass.

Result
======

Trial 2g is the grade's flow from commit ``acf286c`` on, and sign-off 10 gives
SIGNOFF PASS on its layout (run record "Sign-off 10").

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1b (sign-off 9)
     - trial 2g
     - release 1.0
   * - routed utilization
     - 55.98%
     - 55.38%
     - 55.62%
   * - hold cells
     - 4,060
     - 1,624
     - 2,728
   * - SLVT share
     - 14.0%
     - 11.8%
     - 10.3%
   * - leakage of the cells at TT (``make grade-leakage``)
     - 69.2 uW
     - 57.8 uW
     - 52.8 uW
   * - sign-off setup, worst clocked path
     - +35.2 ps, +58.3 ps
     - +35.0 ps, +38.9 ps
     - +32.3 ps
   * - sign-off hold at FF
     - +12.1 ps
     - +10.6 ps
     - +9.6 ps
   * - skew at SS (own clock check)
     - 51.3 ps
     - 52.5 ps
     - 42.3 ps

The SRAMs' leakage (1.55 mW at TT in their models) is left out of these
figures. The recovery traded 19 ps of slack on the worst clocked path for
the area and leakage. The hold repair still uses HB1xp67 alone, the smallest
delay cell that it offers, so an endpoint that misses by 1 ps gains about
15 ps. A smaller step would take resizing of the driving cell, which was not
tried.

.. image:: img/speed_hold_routed.png
   :alt: routed speed grade after trial 2g, signal layers M2 to M7
