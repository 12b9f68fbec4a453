====
Runs
====

Every run that decided something, newest last. Slacks are at SS for setup and
at FF for hold, in ps; area is standard cells plus macros. Placement runs use
ideal clocks, so their hold figures are provisional until the clock tree is
built.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - ``c9a13f9``
     - synthesis, LANES 4 to 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,758 at LANES = 4
     - first_synthesis.rst
   * - placement 1
     - ``82ad248``
     - detailed placement and repair
     - +18.8
     - 0
     - +10.1
     - not routed
     - not routed
     - 16,210
     - placement_1.rst
   * - clock tree 1
     - ``461db3c``
     - clock tree and repair
     - +23.4
     - 0
     - +10.0
     - not routed
     - not routed
     - 16,517
     - clock_tree_1.rst
   * - routing 1
     - ``461db3c``
     - detailed routing, fill and GDS
     - +21.3
     - 0
     - +8.9
     - 3 tracks on 3 edges
     - 16 (676 with uncounted)
     - 16,612
     - routing_1.rst
   * - sign-off 1
     - ``95bec33``
     - whole sign-off, both modes
     - +42.5
     - 0
     - +6.5
     - none left by the router
     - 0
     - 16,503
     - signoff_1.rst
   * - sign-off 2
     - ``cc21568``
     - whole sign-off, both modes
     - +24.9
     - 0
     - +9.2
     - none left by the router
     - 0
     - 16,508
     - signoff_2.rst
   * - ECO trial
     - ``64f3668``
     - ECO stage on the routed database of routing at ``64f3668``, margins raised
     - +15.6
     - 0
     - +14.5
     - 1 track on 1 edge before the ECO
     - 16 (the macro edges, as before)
     - not measured
     - signoff_3.rst
   * - sign-off 3
     - ``f833368``
     - ``make signoff`` from a clean checkout, whole sign-off, both modes
     - +15.0
     - 0
     - +8.8
     - none left by the router
     - 0
     - 16,486
     - signoff_3.rst
   * - sign-off 4
     - ``268a48f``
     - ``make signoff`` from a clean checkout, whole sign-off, both modes
     - +3.0
     - 0
     - +8.2
     - none left by the router (4 tracks on 4 edges at global route)
     - 0
     - 16,547
     - signoff_4.rst
   * - sign-off 5
     - ``91d23d4``
     - ``make signoff`` from a clean checkout, whole sign-off, both modes
     - +33.2
     - 0
     - +9.4
     - none left by the router (2 tracks on 2 edges at global route)
     - 0
     - 16,548
     - signoff_5.rst
   * - clock tree 2
     - ``7f8ea4d``
     - GDS in an own build, sign-off slack, clocks, electrical and routing only
     - +35.0
     - 0
     - +9.0
     - none left by the router (4 tracks on 4 edges at global route)
     - not run (routing check passes)
     - 16,628
     - clock_tree_2.rst
   * - power virus and workload pacing
     - ``0aeefb8``
     - bench, coverage and mutants on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged
     - power_virus.rst
   * - throughput probe
     - ``62034dc``
     - RTL simulation with the issue-slot probe, synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged (58,029 cells)
     - throughput.rst
   * - IR at the power virus
     - ``502eed0``
     - sign-off power and IR on the sign-off 5 layout, then the even M7 grid routed through ECO
     - +35.2
     - 0
     - +8.8
     - none left by the router (5 tracks at global route)
     - 16 router markers at the macro edges, as before
     - not measured
     - ir_virus.rst
   * - reciprocal toward zero
     - ``bc8b198``
     - exhaustive checks of the reciprocal, bench, coverage, mutants, synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,779 (58,492 cells)
     - reciprocal.rst
   * - sign-off 6
     - ``f74d725``
     - ``make signoff`` from a clean checkout, whole sign-off, both modes, views built first
     - +32.3
     - 0
     - +9.6
     - none left by the router
     - 0
     - 16,484
     - signoff_6.rst
   * - sign-off 7 and ECO 1 (release 1.1)
     - ``0b0a99f``
     - ``make signoff`` from a clean checkout: release 1.0 rebuilt and signed off, then
       the ECO on its routed database (119 cells added, 2 removed, none moved, 398 nets
       rerouted) and its own sign-off
     - +30.0 (1.0: +32.3)
     - 0
     - +9.6
     - none left by the router
     - 0
     - 16,493 (1.0: 16,484)
     - eco1.rst
   * - speed grade start
     - ``13d1e06``
     - release 1.1's final database timed at 998 ps by the sign-off (``--only slack``)
     - -11.0
     - -30.0
     - +9.6
     - none left by the router
     - 0
     - 16,618 (flow)
     - speed_plan.rst
   * - speed grade trial 1a
     - ``369a53a`` without the pin copy
     - whole flow at 998 ps, sign-off slack, electrical and clocks
     - +30.7
     - 0
     - +9.8
     - not kept
     - not kept
     - 16,575 (flow)
     - speed_trial_1.rst
   * - speed grade trial 1b
     - ``369a53a``
     - whole flow at 998 ps with release 1.0's pins, sign-off slack
     - +35.2
     - 0
     - +8.0
     - none left by the router (5 tracks at global route)
     - 16 router markers at the macro edges
     - 16,648 (flow)
     - speed_trial_1.rst
   * - speed grade, ECO stage hold margin
     - ``c22e3d9``, then ``f5b78c8``
     - ECO stage on the routed database at 11 ps (utilization 56.05%, floorplan check
       fails), then at 9.7 ps; sign-off slack and electrical
     - +35.2
     - 0
     - +13.2, then +12.1
     - none left by the router (5 tracks at global route)
     - 16 router markers at the macro edges
     - 16,736, then 16,715 (flow)
     - speed_trial_1.rst
   * - sign-off 8
     - ``1d506ce``
     - ``make signoff`` from a clean checkout: releases 1.0 and 1.1 rebuilt byte-identical
       and signed off; stopped at the speed grade's level (floorplan check failing on the
       layout of that commit)
     - +32.3 (1.1: +30.0)
     - 0
     - +9.6
     - none left by the router
     - 0
     - 16,484 (1.1: 16,493)
     - speed_signoff.rst
   * - sign-off 9 (release 2.0)
     - ``478ac7d``
     - ``make grade-signoff`` from a clean checkout: 28 checks and four own checks pass,
       frozen could not start (release 1.0's DEF not built), then passes alone
     - +35.2
     - 0
     - +12.1
     - none left by the router (5 tracks at global route)
     - 0
     - 16,591 (sign-off's cell and macro area)
     - speed_signoff.rst
   * - speed grade trial 2 (hold repair, recovery)
     - ``33b4c77`` with trial settings, then ``acf286c``
     - hold repairs without padding, recovery step on the global routes, ECO stage hold
       at 10.5 then 12 ps; sign-off slack, electrical and clocks, then slack and
       electrical
     - +35.0 (clocked +38.9)
     - 0
     - +9.4, then +10.6
     - none left by the router (2 tracks at global route)
     - 16 router markers at the macro edges
     - 16,538 (utilization 55.38%)
     - speed_hold.rst
   * - sign-off 10 (releases 1.0, 1.1, 2.0)
     - ``6a2e64c``
     - ``make signoff`` from a clean checkout with an empty build folder: SIGNOFF PASS for
       the three releases in one run, own checks pass on the three layouts; releases 1.0
       and 1.1 byte-identical with sign-off 8
     - +35.0 (1.0: +32.3, 1.1: +30.0)
     - 0
     - +10.6 (1.0 and 1.1: +9.6)
     - none left by the router (2 tracks at global route)
     - 0
     - 16,413 (sign-off's cell and macro area; 1.0: 16,484, 1.1: 16,493)
     - signoff_10.rst
   * - release 2.1 trials 1 to 4 (spare-cell base)
     - ``c886d11``, then ``0e4dac0``
     - whole flow with 41 spare groups; recovery floor and chunk size, ECO hold margin,
       a second hold repair on the input ports; sign-off ``slack``, ``equiv`` and ``rtl``
       on the first layout, ``slack`` on trial 4; the four own checks
     - +35.2 (``rst_n``)
     - 0
     - +10.2 (first layout +8.7)
     - none left by the router
     - 16 router markers at the macro edges, as release 2.0
     - 16,618 (utilization 55.65%)
     - spare_base.rst
   * - release 2.2 ECO tries 1 to 4 (metal-only ECO)
     - ``4752ddf`` to ``e26c772``
     - ECO on spare cells of release 2.1's routed database; sign-off ``frozen`` and
       ``equiv`` on the last try
     - -376.9 at the router's extraction (unknown count)
     - not read
     - +12.1 at the router's extraction
     - none left by the router
     - 16 router markers, as the base
     - 16,618 (no cell added)
     - eco2.rst
   * - release 2.2 ECO try 5 (hand cut at the existing enables)
     - ``5e26cc7``
     - cut found by query and five spare gates on release 2.1's routed database;
       sign-off ``frozen``, ``goals``, ``equiv``, ``rtl``, ``slack`` and ``electrical``
     - +35.2 (the base's; the cut's worst +71.5)
     - 0
     - +10.2
     - none left by the router
     - 16 router markers, as the base
     - 16,494 (sign-off's cell and macro area; no cell added)
     - eco2.rst
   * - sign-off 11 (releases 1.0, 1.1, 2.0, 2.1, 2.2)
     - ``5e26cc7``
     - ``make signoff`` from a clean checkout with an empty build folder: SIGNOFF PASS for
       the five releases in one run, own checks pass on the five layouts; releases 1.0,
       1.1 and 2.0 byte-identical with sign-off 10
     - +35.2 (2.0: +35.0, 1.0: +32.3, 1.1: +30.0)
     - 0
     - +10.2 (2.0: +10.6, 1.0 and 1.1: +9.6)
     - none left by the router
     - 0
     - 16,494 (2.1 and 2.2)
     - signoff_11.rst
   * - release 2.2 power measurement (before release 3.0)
     - ``fc969c9``
     - power by group, zone and register group, clock tree and hold cells of sign-off
       11's release 2.2, virus 43.08 mW and workload 40.41 mW
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - 16,494 (release 2.2)
     - lowpower_measure.rst
   * - release 3.0 trial 1 (per-track clock gates)
     - ``ae41c00``
     - final database; sign-off ``power``, ``ir``, ``slack``, ``placement``: 41.13 mW
     - +32.9
     - 0
     - +10.1
     - none left by the router
     - not run
     - 16,520 (utilization 55.74%)
     - lowpower_trials.rst
   * - release 3.0 trials 2 and 3 (tree built for power)
     - ``a14fac5``
     - final database; trial 2 sign-off ``power``, ``ir``, ``slack``, ``clocks``: 40.87 mW;
       trial 3 flow only
     - +31.4 (trial 2)
     - 0
     - +10.4 (trial 2)
     - none left by the router
     - not run
     - 16,506 (trial 2), 16,488 (trial 3)
     - lowpower_trials.rst
   * - release 3.0 trials 4 to 6 (registers per track block, recovery chunks)
     - ``cc5ef5a``
     - final database; trial 6 adopted; whole runs of the level: 30 checks pass, then
       SIGNOFF PASS with ``--record``; own checks pass; 40.78 mW
     - +31.7
     - 0
     - +10.9
     - none left by the router
     - 0
     - 16,496 (utilization 55.66%)
     - lowpower_trials.rst
   * - sign-off 12 (releases 1.0 to 3.0, check hold patch in every level)
     - ``2f8f642``
     - ``make signoff`` from a clean checkout with an empty build folder: SIGNOFF PASS for
       the six releases in one run, own checks pass on the six layouts; releases 1.0 to
       2.2 byte-identical with sign-off 11, release 3.0 with the layout of ``cc5ef5a``
     - +31.7 (3.0; 2.1 and 2.2: +35.2, 2.0: +35.0, 1.0: +32.3, 1.1: +30.0)
     - 0
     - +10.9 (3.0; 2.0: +10.6, 2.1 and 2.2: +10.2, 1.0 and 1.1: +9.6)
     - none left by the router
     - 0
     - 16,496 (3.0), 16,494 (2.1 and 2.2)
     - signoff_12.rst
   * - CI time (runs A to H of ``make ci``)
     - ``75b159c`` to ``3a0bf1d``
     - the CI flows through scan stitching, unchanged; ``make ci`` from 1,347 s to
       1,092 s from its start to its end
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ci_time.rst
