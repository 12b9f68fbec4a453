===========
IR estimate
===========

The static drop of the placed design under the workload, at every phase of the bump row,
before and after the grid was sized for the worst phase. Both runs start from the same
four-lane netlist, synthesized at commit ``f3f5604``, and go through detailed placement on
four threads. The run *before* has the grid of ``f3f5604``; the run *after* has the grid of
the commit that brings this record. Every figure is an estimate: cells are placed but the
clock tree is not built, wires are estimated from placement, and the SRAMs have a typical
view only.

.. image:: img/ir_worst_phase.png
   :width: 100%

The picture is the run *after*: VDD at its worst phase above, VSS at its worst phase below.
Each pixel is the largest drop among the cell supply pins within 0.5 um, from blue (none)
through green and yellow to red at 2.4%. Grey areas hold no cell pins (the SRAMs and the die
margin), and the white squares are the 16 um pads that feed the rail.

Method
======

``make ir-estimate`` runs the bench's workload (``+test=workload``) on the placed netlist,
with the kit's cell models, and dumps the first 3,000 cycles of its measurement window
(3,127.8 to 6,247.8 ns in both runs). ``flow/ir_estimate.tcl`` reads that dump with
``read_vcd``, computes power at TT with parasitics from placement, and gives each SRAM its
power at one access a cycle (1.5, 2.0 and 3.0 mW). The root clock net has no tree yet, so
its switching power would all sit on the clock mux; it is shared out over the net's sinks
instead. ``analyze_power_grid`` then solves VDD and VSS with M8 and M9 at the
sign-off's 0.01 kohm/um, for every VDD phase from 0 to 99 um in steps of 1 um, VSS bumps
50 um further on. Each bump is a 16 um square on the centre line that feeds the nodes of
its rail's M9 straps under it; a bump with no strap of its rail under it feeds nothing.

The first try read a dump of the RTL instead. The flip-flops keep the RTL's names, so 93%
of them took their activity from it, but the activity that the analysis propagated from
them through the rest of the logic was far too high: on the six-lane placement of the time,
76 mW of cell power against 44 mW from a simulation of the netlist. The estimate therefore
simulates the netlist itself, whose dump names every net.

======================  ==========  ==========
power (mW)              before      after
======================  ==========  ==========
cells                   25.3        25.3
SRAMs                   22.0        22.0
total                   47.3        47.3
======================  ==========  ==========

Cause
=====

The grid of ``f3f5604`` had M9 straps of 1.6 um every 25 um per rail. A 16 um pad covers no
strap of its rail for 9 of every 25 um of phase, so each rail has no bump at all at 36 of
the 100 phases; at the others each pad lands on a single strap, and the current of a bump
enters the grid at one or two nodes. The worst phase that did connect dropped 5.98% on VDD
and 5.31% on VSS, in the SRAM banks and map channels at the west end.

::

   VDD: no bump reaches a strap of the rail at VDD phases 0.0 1.0 2.0 19.0 20.0 ... 99.0 um
   VDD: worst drop 5.98% at VDD phase 78.0 um, at (30.3, 22.2); misses the limit of 2.4%
   VSS: worst drop 5.31% at VDD phase 25.0 um, at (30.3, 21.9); misses the limit of 2.4%

M8 and M9 are no thicker than M6 in this kit, so lateral spread over 100 um of strip costs
as much as the vertical path. The worst phase is always one where the bump that would land
at an end of the strip just misses its last strap, and the next bump of the rail is some
95 um in. At the west end this leaves the front end, the eight map banks and their channels
fed from a single side.

Fix
===

M8 and M9 are now 2.0 um straps 1.0 um apart, the widest and closest that the rules allow,
so that each rail covers a third of both layers and every pad covers two or three straps of
its rail. M7 is twice as dense everywhere and four times as dense from the west edge to the
queue zone. M5 and M6 are unchanged, which leaves the horizontal signal tracks of M6 to the
bank gather. The flow stages ran again (place_detail setup +51.6 ps, hold +10.8 ps, against
+47.9 and +10.1 ps before).

=====  ==========================  ==========================
layer  before (width, pitch um)    after (width, pitch um)
=====  ==========================  ==========================
M5     0.12, 2.16                  0.12, 2.16
M6     0.288, 4.32                 0.288, 4.32
M7     0.288, 10.8                 0.288, 5.4; 2.7 for x < 125
M8     1.6, 12 (2.0 apart)         2.0, 6 (1.0 apart)
M9     1.6, 25 (2.0 apart)         2.0, 6 (1.0 apart)
=====  ==========================  ==========================

==================================  ==========  ==========
tracks that the grid takes          before      after
==================================  ==========  ==========
M5                                  16.8%       16.8%
M6                                  17.7%       17.7%
M7                                  6.9%        18.5%
==================================  ==========  ==========

The M7 share of the west end alone is about 28%. The other grids below were rebuilt on one
placement, that of a trial with the last grid of the table, and solved at the two worst
phases only:

====================================  ==========  ==========  =========  =========
grid (M8 and M9 as after)             VDD at 96   VSS at 44   M6 share   M7 share
====================================  ==========  ==========  =========  =========
M5 to M7 as before                    2.22%       2.10%       17.7%      6.9%
M7 twice as dense in the west only    2.10%       1.97%       17.7%      9.4%
M7 twice as dense                     2.10%       1.96%       17.7%      13.6%
M7 as after (kept)                    2.00%       1.87%       17.7%      18.5%
M7 twice as dense, M6 0.576 um        1.91%       1.79%       30.9%      13.6%
M7 as after, M6 0.576 um              1.82%       1.70%       30.9%      18.6%
====================================  ==========  ==========  =========  =========

Results
=======

::

   power for IR: 25.3 mW of cells and 22.0 mW of SRAMs, 47.3 mW in all
   tracks taken by the grid: M5 16.8%, M6 17.7%, M7 18.5%
   VDD: worst drop 2.01% at VDD phase 97.0 um, at (30.3, 22.2); meets the limit of 2.4%
   VSS: worst drop 1.87% at VDD phase 44.0 um, at (30.3, 21.9); meets the limit of 2.4%

Both worst places are a supply pin of the westmost map bank; the worst cells, at the foot of
the channel beside it, drop 1.91% and 1.78%. The sweep in steps of 5 um, with the worst
phases added (VSS bumps lie 50 um after the VDD phase; *open* means that no bump of the rail
lands on a strap):

=========  ===========  ===========  ===========  ===========
VDD phase  VDD before   VSS before   VDD after    VSS after
=========  ===========  ===========  ===========  ===========
0          open         4.37%        1.21%        1.33%
5          4.43%        4.37%        1.21%        1.40%
10         4.43%        4.37%        1.15%        1.39%
15         4.43%        4.37%        1.17%        1.37%
20         open         open         1.26%        1.34%
25         open         5.31%        1.26%        1.29%
30         4.56%        5.31%        1.25%        1.46%
35         4.56%        5.31%        1.26%        1.65%
40         4.56%        5.31%        1.31%        1.86%
44         open         open         1.33%        1.87%
45         open         open         1.33%        1.14%
50         open         4.23%        1.36%        1.12%
55         4.79%        4.23%        1.35%        1.19%
60         4.79%        4.23%        1.29%        1.22%
65         4.79%        4.23%        1.27%        1.23%
70         open         open         1.30%        1.24%
75         open         4.25%        1.36%        1.23%
80         5.98%        4.25%        1.37%        1.28%
85         5.98%        4.25%        1.56%        1.33%
90         5.98%        4.25%        1.77%        1.36%
95         open         open         2.01%        1.32%
97         open         open         2.01%        1.38%
=========  ===========  ===========  ===========  ===========

The worst phase leaves 16% of the limit on VDD and 22% on VSS for what the estimate lacks.
The drop changes in steps as pad edges cross straps, every 3 um or so, which a 5 um sweep
can step over. The whole estimate, simulation included, takes about three minutes on four
threads.

Not checked
===========

The clock tree's own power, routed parasitics and the final netlist are not in these figures,
and the estimate uses 3,000 cycles of the window where the bench measures 20,000. The new
M8 and M9 straps sit at the rules' maximum width of 2.0 um and have not been through DRC.
Current density is not judged, and the block's share of a chip-level drop is not included.
