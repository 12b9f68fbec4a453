============================
Speed grade: trial 1 and ECO
============================

Trial 1 carries the fixes of the measured start (``runs/speed_plan.rst``) through
the whole flow at 998 ps: synthesis and every repair at the new period, with
10 ps of setup margin before routing. It met setup with room to spare. Two
further runs changed only what the first one showed: the pins, and the hold
margin of the ECO stage on the routed database, which the utilization then
bounded. Every figure below is from
``signoff run --only slack,electrical`` (and ``clocks`` for trial 1a) on the
run's final database, in a folder of its own, unless it says the flow.

Trial 1a: pins placed by interface
==================================

The first build (the flow of ``369a53a`` without the pin copy, eight threads)
placed the pins as release 1.0's floorplan does, by interface on their edges,
where the pin placer orders them by the netlist's connections.

::

   PASS  electrical   13 of 13 items passed, 176 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  clocks       10 of 10 items passed, 507 s
   figures: period_ns=0.998 setup_slack_ns=0.030697 hold_slack_ns=0.009791

Timing closed at the first attempt: +30.7 ps of setup, which is the ``rst_n``
bound, and +41.0 ps on the worst clocked path (``slack_profile.tcl``: no
endpoint below 20 ps, 24 below 50 ps, the worst in the engine's lane 2 products).
The synthesis at 998 ps and the repairs had made up the 11 ps of the start with
about 40 ps more.

The pins had moved, however. The abstract differed from release 1.0's in 690
lines: the same edges and spans, but another order and other places inside each
span, since the placer follows the new netlist. Such a part would not drop into
release 1.0's slot, and ``[frozen]`` (``pins``, ``pin_order``) and ``[[rebuilt]]``
on the abstract would have failed.

Fix: the floorplan takes every pin's layer, shape, place and status from release
1.0's floorplan DEF (``PIN_SOURCE``, ``flow/floorplan.tcl``), and the rest of the
flow treats them as before. The grade's final pins and its abstract are then
byte-identical with release 1.0's.

Trial 1b: release 1.0's pins
============================

Commit ``369a53a``. The flow reads its own extraction on each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - detailed placement
     - +27.0
     - +10.1
   * - clock tree
     - +34.6
     - +10.0
   * - global route
     - +35.6
     - +9.9
   * - detailed route, extracted
     - +35.5
     - +7.9

The sign-off read +35.2 ps of setup (the ``rst_n`` bound again; the worst clocked
path +58.3 ps, no endpoint below 50 ps) and +8.0 ps of hold at FF, in both modes:

::

   PASS  slack        36 of 36 items passed, 195 s
   figures: period_ns=0.998 setup_slack_ns=0.035195 hold_slack_ns=0.008003

   Startpoint: u_track_store.cov_data[100]$_DFF_P_
   Endpoint: u_track_store.state_data[58]$_DFF_P_
                                           0.0080   slack (MET)

Global route against routing
============================

The review asked for the offset between global-route and routed slack before
any trial is ranked at global route (design review, row 19). On this flow it is
small: from global route to the routed and extracted database the flow's own
setup figure moved by -1.5 ps in trial 1a and -0.1 ps in trial 1b, and the
sign-off then read +9.0 ps and -0.3 ps against the flow's routed figure. Both
trials met setup by 30 ps or more, so no later trial was needed, and none was
ranked at global route.

ECO stage: hold margin
======================

Hold met, but at +8.0 ps it was below release 1.0's +9.6 ps, on the track
store's register paths, which have no logic between the registers. The flow's
routed extraction read +7.9 ps, so it tracks the sign-off within 0.1 ps. The
grade's ECO stage setting (``speed/settings/eco.tcl``) asks for 11 ps of hold on
the routed database, and the stage repaired it: 1,520 hold cells (88 um2), 3,033
nets routed again.

::

   FAIL  electrical   11 of 13 items passed, 199 s
           fail slew/func/SS: 4 pins over; worst hold18078/Y 0.5018 ns (at most 0.32), hold18077/Y 0.4932 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 199 s
   figures: period_ns=0.998 setup_slack_ns=0.035195 hold_slack_ns=0.013193

Four of the new hold cells (``HB1xp67``) drive write-data inputs of the track
store's state RAM, and one stands 70 um from its pin, since the rows beside the
macro were full. The stage repairs slew before the hold cells go in, so nothing
buffered those wires.

Fix: in the grade's build the ECO stage repairs slew and capacitance once more
after the hold repair (``eco_repair_after_hold``, off for release 1.0, whose
rebuild stays byte-identical). It resized the four drivers:

::

   PASS  electrical   13 of 13 items passed, 193 s
   PASS  slack        36 of 36 items passed, 194 s
   figures: period_ns=0.998 setup_slack_ns=0.035195 hold_slack_ns=0.013193

Utilization
===========

The floorplan check on that database failed on one item:

::

   FAIL  utilization        56.0% (cells 9411 um2, macros 7326 um2) against 53% +- 3

The 1,520 hold cells had taken the routed utilization from 55.75% to 56.05%,
past the check's 56%. The repair overshoots: every margin tried left about
12.5 ps at the worst end, since most of the cells go on the many track store
paths between 8 and 10 ps. A margin of 10 ps took 1,242 cells and 55.9986%, and
9.7 ps, just above release 1.0's +9.6 ps, took 1,155 cells and 55.98%, which the
grade keeps (commit ``f5b78c8``):

::

   PASS  electrical   13 of 13 items passed, 322 s
   PASS  slack        36 of 36 items passed, 322 s
   figures: period_ns=0.998 setup_slack_ns=0.035195 hold_slack_ns=0.012137

   PASS  utilization        56.0% (cells 9389 um2, macros 7326 um2) against 53% +- 3
   PASS  vt mix             SLVT on 14.0% of 73812 cells (limit 35%)

The grade stands 0.02 points inside the check's bound, where release 1.0 stands
0.4 points inside it. Area recovery with the setup slack in hand (over 58 ps on
every clocked path) would give more room, and was not tried.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 998 ps
     - trial 1a
     - trial 1b
     - ECO stage at 9.7 ps, final
   * - worst setup (ps), every path
     - -11.0
     - +30.7
     - +35.2
     - +35.2
   * - worst clocked path (ps)
     - -11.0
     - +41.0
     - +58.3
     - +58.3
   * - endpoints below 0 / 20 / 50 ps
     - 5 / 73 / 466
     - 0 / 0 / 24
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - hold at FF (ps)
     - +9.6
     - +9.8
     - +8.0
     - +12.1
   * - slew, capacitance, fanout
     - pass
     - pass
     - not run
     - pass
   * - pins and abstract as release 1.0
     - yes
     - no (690 lines)
     - yes
     - yes
   * - area of cells and macros (flow)
     - 16,618 um2
     - 16,575 um2
     - 16,648 um2
     - 16,715 um2
   * - utilization of the core (from that area)
     - 55.65%
     - 55.51%
     - 55.75%
     - 55.98%

The final database is the one that the whole sign-off judges in
``runs/speed_signoff.rst``.

.. image:: img/speed_routed.png
   :width: 100%

Not checked here
================

Trials 1a and 1b ran only the sign-off's slack, electrical and clock checks.
Whether other seeds or settings would give more slack was not studied, since
nothing called for it.
