========================
Medora-TRF release notes
========================

Medora-TRF refits the tracks of one TPC sector as one flat ASAP7 block with 12 SRAM
macros. It is released in three parts. Release 1.0 is the block at 962 MHz, release
1.1 adds one functional ECO to release 1.0's routed layout, and release 2.0 is a
1002 MHz speed grade of release 1.1 in release 1.0's die, core and pins. ``make
signoff`` builds the three from one checkout and signs each off in turn.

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

The measured figures of the three releases are given side by side, each with its
run, in the table Targets and results of the `README <../README.md>`_. Runs are named
here as in the run table (Runs), which gives the commit and the record of each.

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
* From an all-ones start of the RTL, five other assertions (in the engine, the queue
  and the output) can fire before the first reset, as ``engine_slots_apart`` did.
  The run throughput probe saw nine failures at five lines.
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
which ``make`` applies to a copy of the sources under ``build/medora_trf_eco1/``.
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

Release 2.0 is the layout of commit ``f5b78c8``, the 1002 MHz speed grade of release
1.1. It has the same function at 998 ps (25 times 40.08 MHz) with four lanes and one
cluster every eight cycles (125 M clusters/s). Die, core and pins are release 1.0's,
and the layout is its own (``speed/``).

.. image:: ../runs/img/speed_routed.png
   :width: 100%

Changes
-------

The grade has the RTL of release 1.1 and no RTL change of its own. ``make grade``
copies release 1.0's sources into ``build/medora_trf_1002/``, applies the clamp patch
and runs the whole flow there at 998 ps. Release 1.1 timed at 998 ps missed by
11.0 ps on the interpolator (run speed grade start). Synthesis and repair at the new
period closed that path with room to spare (runs speed grade trial 1a and 1b). Against
release 1.0's implementation the grade changes the following:

* The constraints take the clock period from ``CLK_PERIOD_PS``, which is 1039 ps when
  unset. Every exception and its reason are unchanged.
* The grade has its own settings by stage (``speed/settings/``). They give 10 ps of
  setup margin to the repairs before routing and 9.7 ps of hold margin to the repair
  on the routed database, followed by a second slew repair after the hold cells. The
  IR estimate takes the SRAM power at 998 ps.
* The floorplan copies release 1.0's pins (``PIN_SOURCE``), so the pins and the LEF
  abstract, supply pins included, are byte-identical with release 1.0's. Die, core,
  macros, power grid and the structure of the clock tree are release 1.0's.
* Placement, sizing, Vt, the clock tree's buffers and the routing are the grade's
  own, from the new netlist.

The timing models of release 2.0 are in ``views/release_2.0/``, and its abstract is
``views/medora_trf.lef``. Releases 1.0 and 1.1 rebuild byte-identical with the flow
changes that the grade needed.

The grade is complete with its own copy of the sources and its build, its constraints
at 998 ps through ``CLK_PERIOD_PS``, its settings by stage and the pin copy. Its
sign-off configuration has a frozen table and holds the LEF abstract against release
1.0's. Its views are built by ``make grade-views``, and ``make signoff`` and ``make
ci`` run the grade as a third level.

Targets
-------

Release 2.0 keeps the targets of release 1.0 except the clock, which is 1002 MHz
(998 ps) at the same corner, uncertainty and derate. At one cluster every eight
cycles this gives 125 M clusters/s. The frozen table of its sign-off compares ports,
pins, pin order and outline with release 1.0's final DEF and must find no change, and
the LEF abstract must equal release 1.0's.

Sign-off 9
----------

Sign-off 9 is ``make grade-signoff`` from a clean checkout of ``478ac7d`` on eight
threads. It took 57.5 minutes. 28 checks and the project's four own checks passed.
The frozen check could not start, because ``make grade-signoff`` had not built
release 1.0's final DEF, which the frozen table compares with. Run alone afterwards on the same
layout, the frozen check passes with no change to ports, pins, pin order or outline.
Commit ``f3999f6`` makes ``make grade-signoff`` build release 1.0's final layout
first.

Release 2.0 is therefore signed off check by check, but no single run has yet given
SIGNOFF PASS for it. The next ``make signoff`` must give the three verdicts in one
run. The figures of release 2.0 in the README's table are those of sign-off 9, with
the frozen check run alone after it.

Continuous integration
----------------------

``make ci`` passed in 33.4 minutes (2,001 s) on a clean checkout of ``035fe4f``,
over the aim of 20 minutes. Both flows, with their checks, simulations, early
sign-offs and proofs, had ended by 203 s. Release 1.0's sign-off checks ended by
946 s, and release 1.1's bench and the grade's sign-off checks by 1,991 s. The
grade's mutant pass costs the time. The grade's bench and coverage ended by 971 s,
as release 1.0's did, but its mutants ran until 1,989 s. Release 1.0's mutants ended
at 784 s beside its bench on the same number of threads.

Weak points
-----------

* The routed utilization is 55.98%, 0.02 points inside the floorplan check's bound of
  56%. The hold repair on the routed database overshoots to about 12 ps whatever the
  margin, and area recovery with the setup slack in hand was not tried (run speed
  grade, ECO stage hold margin).
* The frozen check compared the M8, V8 and M9 wiring with release 1.0's only in a
  scratch configuration, not in the committed one. It found 0 changes on each of the
  three layers of the trial database of ``c22e3d9`` (run sign-off 9).
* ``make ci`` runs over its aim of 20 minutes, because the grade's mutant pass starts
  its mutant builds much later than release 1.0's (section Continuous integration).
  The cause was not traced, and no check is dropped.
