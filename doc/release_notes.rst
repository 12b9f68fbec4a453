========================
Medora-TRF release notes
========================

Medora-TRF refits the tracks of one TPC sector as one flat ASAP7 block with 12 SRAM
macros. It is released in six parts. Release 1.0 is the block at 962 MHz, release
1.1 adds one functional ECO to release 1.0's routed layout, and release 2.0 is a
1002 MHz speed grade of release 1.1 in release 1.0's die, core and pins. Release 2.1
is the speed grade's production base, with spare cells in its base layers, and
release 2.2 is a metal-only ECO on release 2.1. Release 3.0 is the next production
base of the 1002 MHz part, with release 2.2's function in its RTL and less power.
``make signoff`` builds the six from one checkout and signs them off in two lanes side
by side; sign-off 12 (commit ``2f8f642``) signed off all six in one run and reproduced
each release's figures.

.. list-table::
   :header-rows: 1

   * - release
     - clock
     - layout
     - commit
     - figures from
   * - 1.0
     - 962 MHz (1039 ps)
     - its own, from the sources of the checkout
     - ``f74d725``
     - sign-off 6, reproduced by sign-offs 7 and 8
   * - 1.1
     - 962 MHz (1039 ps)
     - release 1.0's routed layout with one ECO (``eco/``)
     - ``0b0a99f``
     - sign-off 7, reproduced by sign-off 8
   * - 2.0
     - 1002 MHz (998 ps)
     - its own (``speed/``), in release 1.0's die, core and pins
     - layout of ``f5b78c8``
     - sign-off 9 (``478ac7d``) and the frozen check run alone after it
   * - 2.1
     - 1002 MHz (998 ps)
     - its own with 41 spare groups (``spare/``), in release 1.0's die, core and pins
     - ``5e26cc7`` (trial 4's layout, first of ``0e4dac0``)
     - sign-off 11
   * - 2.2
     - 1002 MHz (998 ps)
     - release 2.1's layout with a metal-only ECO (``eco/eco2.mk``)
     - ``5e26cc7``
     - sign-off 11
   * - 3.0
     - 1002 MHz (998 ps)
     - its own with release 2.1's spare groups and per-track clock gates
       (``lowpower/``), in release 1.0's die, core and pins
     - layout of ``cc5ef5a``
     - the level's own sign-off runs (run record "Release 3.0: low-power base
       trials"), reproduced by sign-off 12

The measured figures of the releases are given side by side, each with its
run, in the table Targets and results of the `README <../README.md>`_. Runs are named
here as in the run table (Runs), which gives the commit and the record of each.

Simulation checks across a scan shift
=====================================

Every release is built from a copy of its sources with ``eco/check_hold.patch``
applied first, before the release's own patches; release 1.0's copy is made by
``eco/check_hold.mk`` (from commit ``2f8f642``). The patch changes simulation alone:

* The functional assertions of the engine, the pending queue, the scheduler, the
  track output and the track store are held off from power-up, and from any cycle in
  which ``scan_en`` or ``test_mode`` is 1, until the synchronized reset has acted.
  The integration notes' shift procedure (section Test) can therefore be entered with
  clusters in the engine, and the state that the shift leaves is judged only after
  the reset.
* The bench's ``reset`` run ends with that procedure: eight tracks with five clusters
  each in the engine and the queue, ``clk`` stopped low, a shift of 40 to 59
  ``scan_clk`` cycles with random ``scan_in``, a reset, the registers and the map
  written again, and traffic checked against the model. Without the hold the run
  stops on the engine's issue-order assertion (``make check-hold-fails``).

The synthesized netlist of every release is byte-identical with and without the
patch (``make check-hold-synth`` for release 1.0; the other releases' flows
synthesize their patched copies), so no layout changed. While the checks are held,
nothing in the RTL simulation judges the design's state: from power-up to the first
reset, and from a shift to the reset after it.

Release 1.0
===========

Release 1.0 is commit ``f74d725``. It runs ``clk`` at 962 MHz (1039 ps) with four
lanes and takes one cluster every eight cycles.

Contents
--------

The design is described by the Medora-TRF block specification, the Medora-TRF
interface, the modulo schedule and the review table of the design review. The
reference model and the self-checking testbench run twelve bench runs, among them
the sustained workload and the power virus. Every unit of the RTL is at full size.
The RTL was frozen at ``a0e53bf`` and has changed twice since, each change with its
reason in the run record RTL freeze:

* The track store's assertion waits for the first reset.
* The reciprocal truncates, so that the gain cannot exceed one (run reciprocal
  toward zero).

The implementation of release 1.0 consists of the following parts:

* the constraints for the functional and shift modes
* the flow from synthesis to GDS, with a scripted ECO stage
* the power grid, checked at the power virus
* the clock tree, with the clock gates on their registers' tap (run clock tree 2)
* the project's floorplan, clock and scan checks, and the scan shift and reset
  simulations of the routed netlist
* the hand-off views, built by ``make views``
* the Medora-TRF integration notes
* ``make signoff``

Targets
-------

Release 1.0 is held to the targets of the Medora-TRF block specification. They form
the column specification of the table Targets and results in the README.

Sign-off
--------

Sign-off 6 (commit ``f74d725``) gives SIGNOFF PASS, and the project's floorplan,
clock, scan shift and reset checks pass on the same layout. Sign-off 7 rebuilt the
release with the same figures. Sign-off 8, ``make signoff`` from a clean checkout of
``1d506ce``, rebuilt it byte-identical with the flow changes of the speed grade and
gave SIGNOFF PASS again, with the same checks passing. In sign-off 8 the builds of
the three layouts and their views took 6.5 minutes, and release 1.0's sign-off and
own checks 37 minutes, on eight threads.

Weak points
-----------

* The workload's figure of 8.000 cycles per cluster is the pace at which the
  testbench sends clusters. The sustained throughput is held by the run's pace and
  lag checks (run power virus and workload pacing).
* The SPEF view of release 1.0 comes from the router's extraction. On sign-off 6's
  database it reads 8.3% more capacitance than the sign-off's extraction (90.94 pF
  against 84.00 pF) and almost no via resistance (0.0172 ohm for a V1 cut in place of
  17.2 ohm). The SPEF of release 1.1 is the sign-off's own (Medora-TRF hand-off
  views, section Parasitics of the sign-off).
* The reciprocal's worst error at the top of its range is -7,816 ppm, against
  ±3,895 ppm before it was made to truncate. Its effect on the quality of the fit
  was not studied (run reciprocal toward zero).
* The clock trunk's nets carry the double-width rule, but the router writes all of
  their wire at the default width and spacing (run clock tree 2, as at sign-off 5).
* The router leaves 16 markers at the abutting SRAMs, which the sign-off's routing
  check does not count (run routing 1, and every routed layout since).

Release 1.1
===========

Release 1.1 is commit ``0b0a99f``. It is release 1.0's routed layout with one
functional ECO (``eco/``). A configuration write of a negative value to a variance or
noise register (``r_y``, ``r_z``, ``q_ms``, ``q_s0``, ``q_c``, ``p0_y`` to ``p0_t``)
stores zero (Medora-TRF block specification, section Configuration registers).

Changes
-------

The RTL, the model and the bench change by one patch, ``eco/noise_clamp.patch``,
which ``make`` applies to a copy of the sources under ``build/medora_trf_eco1/``, after
the check hold patch.
The sources, constraints and flow scripts of the checkout stay those of release 1.0.
The patched copy is synthesized, and ``eco/netlist_diff.py`` finds the changed logic
against release 1.0's routed netlist (240 register inputs, 48 gates and 10 ties).
``eco/eco_layout.tcl`` adds that logic to release 1.0's final database with every
released cell locked. It adds 119 cells, 61 of them slew buffers on the new nets, and
removes 2 buffers that were left without loads. No cell is moved or resized, and 398
nets are rerouted.

Ports, pins, pin order, outline, clock tree and scan chains are unchanged, and so is
the LEF abstract. The bench's new test ``noise_clamp`` fails on release 1.0's RTL with
10 errors (``make eco-test-fails``) and passes on the patched RTL. The views of
release 1.1 are in ``views/release_1.1/``. They are built on the sign-off's own
parasitics, with one SPEF file.

Targets
-------

Release 1.1 keeps the targets of release 1.0. Its sign-off configuration adds a
frozen table, which compares ports, pins, pin order, outline, clock tree and
placement with release 1.0's final DEF, the two removed buffers excepted. It also
adds the ECO's own bounds, which are taken from the patch's synthesis.

.. list-table::
   :header-rows: 1

   * - ECO bound
     - limit
     - sign-off 7
   * - cells added
     - at most 298
     - 119
   * - cells removed
     - at most 2
     - 2
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 744
     - 398

Sign-off
--------

Sign-off 7 (commit ``0b0a99f``) gives SIGNOFF PASS for release 1.0 rebuilt and for
release 1.1, and the project's floorplan, clock, scan shift and reset checks pass on
both layouts. Sign-off 8 rebuilt release 1.1 byte-identical with the flow changes of
the speed grade and gave SIGNOFF PASS with every figure of sign-off 7. Its sign-off
and own checks took 55 minutes there. The release is complete with the ECO patch,
its layout stage, its sign-off configuration with the frozen table and the bounds,
its views on the sign-off's parasitics and its equivalence proofs.

Weak points
-----------

* The ECO lost 2.3 ps of setup (+32.3 ps to +30.0 ps) on the interpolator's path,
  away from the change. The loss is put down to the rerouted neighbour nets and was
  not traced (run sign-off 7 and ECO 1).
* 59 register inputs that the ECO's simulation could not tell apart were left to the
  proofs of the whole netlist (run sign-off 7 and ECO 1).
* The equivalence checker proves the ECO's final netlist only in two steps, through
  the patched synthesis (``make eco-equivalence``, Medora-TRF integration notes,
  section Release 1.1's ECO netlist).
* The new bench test ``noise_clamp`` shares a run with ``config_after_cluster``,
  because the sign-off allows twelve runs, and it ran with one seed (seed 1, run
  sign-off 7 and ECO 1).
* The GDS of a rebuild differs from the last one only in its structures' dates,
  which the GDS writer takes from the clock (2,244 bytes in release 1.0's rebuild,
  run sign-off 7 and ECO 1).

Release 2.0
===========

Release 2.0 is commit ``6a2e64c``, the 1002 MHz speed grade of release 1.1, signed
off by sign-off 10. It has the same function at 998 ps (25 times 40.08 MHz) with
four lanes and one cluster every eight cycles (125 M clusters/s). Die, core, pins
and the M8 to M9 supply straps are release 1.0's, and the layout is its own
(``speed/``).

.. image:: ../runs/img/speed_hold_routed.png
   :width: 100%

Changes
-------

The grade has the RTL of release 1.1 and no RTL change of its own. ``make grade``
copies release 1.0's sources into ``build/medora_trf_1002/``, applies the check hold
and clamp patches and runs the whole flow there at 998 ps. Release 1.1 timed at 998 ps missed by
11.0 ps on the interpolator (run speed grade start). Synthesis and repair at the new
period closed that path with room to spare (runs speed grade trial 1a and 1b), and
trial 2 brought the routed area back under release 1.0's (run speed grade trial 2).
Against release 1.0's implementation the grade changes the following:

* The constraints take the clock period from ``CLK_PERIOD_PS``, which is 1039 ps when
  unset. Every exception and its reason are unchanged.
* The grade has its own settings by stage (``speed/settings/``). They give 10 ps of
  setup margin to the repairs before routing and 12 ps of hold margin to the repair on
  the routed database, followed by a second slew repair after the hold cells. The IR
  estimate takes the SRAM power at 998 ps.
* Every hold repair keeps from padding endpoints that already meet its margin. With
  the padding, trial 1b carried 4,060 hold cells, and release 2.0 carries 1,624.
* A recovery step on the global routes moves SLVT cells to LVT and then steps cells
  down a size wherever every path through them keeps 25 ps of setup slack
  (``flow/recover.tcl``). Release 1.0 runs neither this step nor the option above.
* The floorplan copies release 1.0's pins (``PIN_SOURCE``), so the pins and the LEF
  abstract, supply pins included, are byte-identical with release 1.0's. Die, core,
  macros, power grid and the structure of the clock tree are release 1.0's.
* Placement, sizing, Vt, the clock tree's buffers and the routing are the grade's
  own, from the new netlist.

The timing models of release 2.0 are in ``views/release_2.0/``, and its abstract is
``views/medora_trf.lef``. Releases 1.0 and 1.1 rebuild byte-identical with the flow
changes that the grade needed. ``make grade-hold-report`` groups the hold cells of the
grade's ECO stage by endpoint, and ``make grade-leakage`` gives the cells' leakage by
threshold voltage.

Targets
-------

Release 2.0 keeps the targets of release 1.0 except the clock, which is 1002 MHz
(998 ps) at the same corner, uncertainty and derate. At one cluster every eight
cycles this gives 125 M clusters/s. The frozen table of its sign-off compares ports,
pins, pin order, outline and the wiring on M8, V8 and M9 with release 1.0's final
DEF and must find no change, and the LEF abstract must equal release 1.0's. Its own
aims from trial 2 are a routed utilization no higher than release 1.0's 55.62% and
hold at FF no lower than release 1.0's +9.6 ps in both modes.

Sign-off 10
-----------

Sign-off 10 is ``make signoff`` from a clean checkout of ``6a2e64c`` with an empty
build folder, on seven threads. It gave SIGNOFF PASS for releases 1.0, 1.1 and 2.0 in
one run (3 hours 10 minutes, the grade's level 70 minutes), and the four own checks
passed on each layout. The grade reads +35.0 ps of setup (the ``rst_n`` bound, +38.9
ps on the worst clocked path), +10.6 ps of hold in both modes, 55.38% routed
utilization, 11.8% SLVT, 42.87 mW at the virus and 1.52% of drop. The frozen check
ran in the same run, with the three supply layers, and found no change.

Sign-off 9 (``make grade-signoff`` from a clean checkout of ``478ac7d``, on the layout
of ``f5b78c8``) had passed 28 checks and the four own checks, but its frozen check
could not start, because the target had not built release 1.0's final DEF. Commit
``f3999f6`` makes it do so.

Continuous integration
----------------------

``make ci`` passed in 1,141 s (19.0 minutes) on a clean checkout of ``022e5e2``, with
the release bars of releases 2.0 and 1.1 running beside it. Both flows, with their
checks, simulations, early sign-offs and proofs, ended by 274 s. Release 1.0's sign-off
checks ended by 1,110 s (mutants at 1,106 s), the grade's bench and coverage by
1,110 s, the grade's mutants by 1,128 s and release 1.1's bench by 1,128 s.

Before ``022e5e2`` CI took 2,001 s on a clean checkout of ``035fe4f``. The grade's
bench, coverage and mutants ran in one sign-off run on six threads, and each of the
three builds the bench, one compiler process of about 15 minutes. A bench build takes
four cores of the run's pool, so only two builds could run at once and the third
waited for one of them. The same run alone on a quiet machine took 2,039 s, so the
cores that the parts share did not cause it. The grade's build is slower than release
1.0's (750 to 1,040 s against 400 to 480 s) because with the noise-clamp test the
bench's main initial process is one function in a C++ file of 180,000 lines. The mutant pass is now a
sign-off run of its own. Timed alone on five threads, the bench and coverage ended by
965 s, and the mutants on three to eight threads by 1,137 to 1,239 s.

Weak points
-----------

* Trial 2 bought the area and leakage with setup slack: the worst clocked path is
  +38.9 ps, against +58.3 ps on trial 1b (run speed grade trial 2).
* The hold repair uses HB1xp67 alone, the smallest delay cell it offers, so an
  endpoint that misses by 1 ps gains about 15 ps. Resizing the driving cell in place
  of a delay cell was not tried (run speed grade trial 2).
* On trial 2e the sign-off read hold 1.2 ps below the flow's own extraction, where
  trial 1b had read within 0.4 ps. The ECO stage's margin of 12 ps covers that gap
  with 1.0 ps to spare (run speed grade trial 2, sign-off 10).
* The router's own power recovery changed nothing on this design, so the recovery
  is the project's script (run speed grade trial 2).
* Skew at SS is 52.5 ps, against 42.3 ps in release 1.0, under the limit of 80 ps
  (sign-off 10, own clock check).

Release 2.1
===========

Release 2.1 is release 2.0's function, sources, period and slot with 41 spare-cell
groups in its base layers, so that a fix found after the masks are made can be done
in metal alone. Its layout is built by the grade's flow in ``build/medora_trf_spare``
with the spare stage ahead of global placement (``make spare-base``). Release 2.0's
build is not touched, and releases 1.0 and 2.0 rebuild with the flow changes below.

.. image:: ../runs/img/spare_placed.png
   :width: 100%

Changes
-------

* The spare stage (``flow/spare.tcl``, settings ``flow/settings/spare.tcl``) places
  the groups, fixed, on a grid found from the rows: three bands and a column pitch of
  40 um, 25 um in the queue zone, 20 um on the engine's south edge and 12.5 um in the
  front end, with one more group for a row point that the grid leaves out of reach.
  Each group holds two NAND2, one NOR2, two inverters, an AOI22, an OAI22, an XOR2, a
  BUFx2, a scan flop and its own tie cells, 1.34 um2 in all (Medora-TRF block
  specification, section Spare cells). The flop is on ``clk``'s tree and in a scan
  chain with its scan enable on ``scan_en``.
* Spare gates and ties are kept from every repair. The recovery step skips every cell
  so kept and keeps 100 ps of setup slack on the fan-in of the front end, the scheduler
  and the output (``spare/settings/repair.tcl``).
* The ECO stage repairs hold again on the input ports' nets alone, to 15 ps
  (``spare/settings/eco.tcl``), since those paths read up to 3.4 ps less at sign-off.
* The floorplan check holds the groups: each complete, fixed and of its masters, at
  most 0.7% of the cell area, and no row point more than 25 um from a group. CI runs
  it with a failing input, and the scan shift simulation with a spare's scan enable
  tied low, which must fail.

Targets
-------

Release 2.1 keeps release 2.0's targets and frozen table. Its own aims are setup met
at SS with the grade's 10 ps margin before routing, hold at FF of +9.6 ps or more in
both modes, routed utilization of at most 55.6% by the floorplan check, SLVT at most
35%, and the four own checks passing with every spare flop shifting.

Results
-------

From the run record "Release 2.1: spare-cell base" (trial 4, commit ``0e4dac0``): setup
+35.2 ps and hold +10.2 ps in both modes at sign-off (``--only slack``), +18.1 ps at
global route, SLVT 9.7%, utilization 55.65%, 41 groups of 55.0 um2 (0.59% of the
cells), the farthest row point 22.9 um from a group, and timing models within 1.98 ps
of the flat block.

Sign-off 11 (commit ``5e26cc7``, run record "Sign-off 11") built release 2.1 byte-identical
with trial 4's layout and gave SIGNOFF PASS: setup +35.2 ps, hold +10.2 ps, 1.53% drop on
VDD and 1.31% on VSS at 43.08 mW, coverage 99.8% and 99.3%, mutants 100%, and the
rebuilt and frozen checks pass. The floorplan, clock, scan shift and reset checks pass
on its layout.

Weak points
-----------

* Utilization is 55.65%, 0.05 points over the aim. The recovery's 2,000-cell chunks
  gave back less area on this placement; 250-cell chunks reached 55.60% but left a
  track-store input at +6.3 ps of hold (run record, trials 1 and 2).
* Each group holds one NOR2. Release 2.2's resynthesized change (tries 1 to 4) needed 15
  and took some 45 to 56 um from their places; the hand cut needs one.
* 53 unpacker endpoints (product registers, reservation counts, ``push_first``) have
  less than 100 ps at SS, since they had less before the recovery.

Release 2.2
===========

Release 2.2 refuses a configuration write of the gate (address 11) with data bit 23
set: the packet is accepted and dropped, the gate keeps its value, and the unknown
count adds one, saturating at 63 (Medora-TRF block specification, sections
Configuration registers and Errors). It is a metal-only ECO on release 2.1's routed
database: five spare gates in groups 18 and 21, cut by hand at the existing enables.

.. image:: ../runs/img/eco2_spares.png
   :width: 100%

Changes
-------

* ``eco/negative_gate.patch`` holds the RTL, model, bench test ``negative_gate`` and
  design description change. The logic is the plan's: ``refused`` is the accepted
  write of address 11 with bit 23 set, the gate's clock-gate enable is ``(write &
  ~head[23]) | ~rst_n``, and the count's increment is ``(is_unknown | refused) &
  ~&unknown_count``. The test fails on release 2.1's RTL (``make eco2-test-fails``).
* The cut (``eco/negative_gate_cut.tcl``) finds by query, from the gate's clock gate,
  its register's bit 23 and the six count registers, the gate's enable E and its
  inputs, ``rst_n & head[23]`` and the count's enable, and joins the patched
  equations there: the clock gate takes ``E & ~(rst_n & head[23])``, and the count's
  enable (low to count) takes ``u & ~(write11 & rst_n & head[23])``. The ECO stage
  (``eco/spare_eco.tcl``) places each gate on the nearest free spare to its anchor,
  reroutes only the touched nets with the fill in place, and fails if any cell of the
  base changed.
* ``make eco2-equivalence`` adds a proof register by register, on a proof copy whose
  spare flops are tied low (``eco/tie_spare_flops.py``); on release 2.1's netlist it
  ends with a counterexample (``make eco2-equivalence-fails``).

Targets
-------

The frozen table holds release 2.1's base layers, clock tree, ports, pins, pin order
and outline, and M8, V8 and M9. Cells added, removed, moved and resized must all be 0,
and at most 42 nets may be rerouted, a bound derived from the cut before the run. Its
own aims are setup met at SS with margin on the gate's enable and every count bit, no
slew, capacitance or fanout violation, and proofs against the patched RTL.

Results
-------

From the run record "Release 2.2: metal-only ECO, tries" (try 5, commit ``5e26cc7``,
sign-off ``--only``): setup +71.5 ps at the worst count bit and +145.1 ps at the gate's
enable at SS, against -357.8 ps at the count in try 4; the block's worst setup +35.2
ps and hold +10.2 ps, both the base's; 0 cells added, removed, moved or resized and
14 nets rerouted; no pin over the slew limit; ``equiv``, ``rtl`` and ``frozen`` pass,
and the equivalence checker proves the final netlist in all three steps.

Sign-off 11 (commit ``5e26cc7``, run record "Sign-off 11") gave SIGNOFF PASS for release
2.2 with the same figures: setup +71.5 ps at the worst count bit, +35.2 ps for the block,
hold +10.2 ps, 0 cells changed and 14 nets rerouted against the bound of 42, the bench
and the netlist simulations with ``negative_gate`` at seeds 1 and 2, 1.53% drop at 43.08
mW, and the frozen table with ``base_layers`` passing. The floorplan, clock, scan shift
and reset checks pass on its layout.

Weak points
-----------

* The cut depends on release 2.1's netlist around the named objects: E driven by an
  OAI21 with the reset on its B input, the gate register's bit 23 with a synchronous
  reset, and one enable into the count. The script stops if that changes, so a later
  base needs its cut written again.
* The proof register by register runs on a proof copy with the spare flops tied low;
  the free-register step covers the netlist as routed. Both assume scan_en at 0.
* ``w2``'s wire now reaches group 21: 212 ps of slew at ``spare_21_nor2_0/B``, the
  largest on the spares' pins, against 320 ps.
* Tries 1 to 4 took the change from the patch's synthesis and missed setup by up to
  613.5 ps; they stay in the run record.

Release 3.0
===========

Release 3.0 is the low-power base of the 1002 MHz part: release 2.2's function at 998
ps in release 1.0's slot, with release 2.1's spare groups, drawing less power in each
of the 36 slices. Its sources are a copy of release 1.0's with the check hold patch,
the clamp patch, the negative gate patch and ``lowpower/track_clock_gates.patch``
applied in that order.

.. image:: ../runs/img/lp_routed.png
   :width: 100%

Changes
-------

* Each track's state in the pending queue (pointers, count and seed flags, 18 flops),
  the unpacker (reserved count and open bit, 5) and the scheduler (busy, live and
  finished bits, 3) has a clock gate of its own, 192 gates over 1,664 flops
  (Medora-TRF block specification, section Per-track clock gates). Each hunk of the
  patch carries the register report line that is its reason. The function, the refit
  loop and the bank grant are release 2.2's, and the bench is the locked one.
* The clock tree aims at 50 ps of slew at the register pins with a skew bound of 40
  ps, and the recovery downsizes in chunks of 100 cells (``lowpower/settings``).
* ``make register-groups``, ``make power-groups``, ``make clock-tree-report`` and
  ``make hold-cell-report`` measure a level's power by register group, group and
  zone, and ``make lp-gate-slack`` times the new gates' enables.

Targets
-------

The limits are the speed grade's and a goal on ``power_mw`` of at most 41.5 mW in the
virus's window at TT. The frozen table holds release 1.0's ports, pins, pin order,
outline and M8, V8 and M9. Its own aims: setup at SS with the grade's margins before
routing, hold at FF of at least +9.6 ps, SLVT at most 35%, cell area no more than
release 2.1's 9,167.8 um2 and routed utilization at most 55.65%, IR within the limit
with the hot spot outside the lane band, skew within the own 80 ps, every new gate's
enable at least 100 ps of setup slack at SS, the workload's cell power about 8% below
release 2.2's, and 8.0 cycles per cluster.

Results
-------

From the whole sign-off run of the level on the layout of ``cc5ef5a`` (``make
lp-signoff``, run record "Release 3.0: low-power base trials"): ``power_mw`` 40.78 mW
against the goal of 41.5 and release 2.2's 43.08, of which the SRAMs' specified power is
22.92 mW; setup +31.7 ps at SS and hold +10.9 ps at FF in both modes; 1.25% drop on VDD
and 1.06% on VSS at the worst bump phase, with the hot spot at x = 36 um beside the clock
root, as in release 2.2. A second whole run with ``--record`` wrote the level's row of
``runs/signoff.csv`` and gave SIGNOFF PASS with the same figures. The floorplan, clock, scan shift and reset checks
pass (skew 62.8 ps at SS, SLVT 11.2%). The sustained workload draws 38.21 mW against
40.41, and its cells 12.9% less than release 2.2's. The worst per-track gate enable keeps
+144.4 ps at SS. ``make lp-equivalence`` proves the final netlist equal to the patched
RTL, and ``make lp-liberty-check`` passes all 12 comparisons at each corner. Sign-off 12
signed the level off with the other five from one checkout, on the same layout and with
the same figures.

Weak points
-----------

* The cell area is 9,169.9 um2, 2.1 um2 over release 2.1's (routed utilization
  55.66% against 55.65%). The 192 gates take 62 um2, and this tree clocks one SRAM
  43 ps before the earliest flop (293.3 ps at SS, ``clock_sram_buffer_8`` at level 7),
  which takes about 400 more hold cells than trial 3. The SRAM clock hook-up of
  ``flow/cts.tcl`` is shared with releases 1.0 to 2.2 and was not changed.
* The first mutant pass on release 3.0's RTL (trial 1) left two mutants alive, both in
  the gating logic: a gate's test enable stuck at 1
  (``u_pending_queue.g_track[41].u_track_gate``) and a gate's enable stuck at 1
  (``g_track[40]``). A gate stuck open changes power, not function, so no test of the
  outputs can see it; the pass of the adopted RTL drew other mutants and killed all.
  The locked bench would need a test that checks each per-track gate closed while its
  track is idle.
* The queue's head flags (128 flops) stay ungated, as do the scheduler's seed
  arbitration registers and the output's finished groups, whose gates open in 98 to
  100% of cycles though their values change in under 1%.
* The probe ``make issue-slots`` reads ``u_pending_queue.stored_count``, which release
  3.0 has moved into each track's block; it runs on releases 1.0 to 2.2 only.

