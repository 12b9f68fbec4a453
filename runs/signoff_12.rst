===========
Sign-off 12
===========

Sign-off 12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``2f8f642``, with an empty build folder. It built releases 1.0, 1.1, 2.0, 2.1, 2.2 and
3.0 with their views, and signed off the six levels in two lanes of seven threads (lane
1: releases 1.0, 2.0 and 2.2; lane 2: releases 1.1, 2.1 and 3.0), each level followed by
the project's floorplan, clock, scan shift and reset checks on its layout. It is the
first run that signs off release 3.0 with the others, and the first with the check hold
patch (``eco/check_hold.patch``) in every level's sources.

::

   release 1.0: SIGNOFF PASS medora_trf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   release 1.0, floorplan: passed
   release 1.0, clock: passed
   release 1.0, scan_shift: passed
   release 1.0, reset: passed
   release 2.0 (medora_trf_1002): SIGNOFF PASS medora_trf_1002: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.0 (medora_trf_1002), floorplan: passed
   release 2.0 (medora_trf_1002), clock: passed
   release 2.0 (medora_trf_1002), scan_shift: passed
   release 2.0 (medora_trf_1002), reset: passed
   release 2.2 (eco2): SIGNOFF PASS medora_trf_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.2 (eco2), floorplan: passed
   release 2.2 (eco2), clock: passed
   release 2.2 (eco2), scan_shift: passed
   release 2.2 (eco2), reset: passed
   release 1.1 (eco1): SIGNOFF PASS medora_trf_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 1.1 (eco1), floorplan: passed
   release 1.1 (eco1), clock: passed
   release 1.1 (eco1), scan_shift: passed
   release 1.1 (eco1), reset: passed
   release 2.1 (medora_trf_spare): SIGNOFF PASS medora_trf_spare: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 2.1 (medora_trf_spare), floorplan: passed
   release 2.1 (medora_trf_spare), clock: passed
   release 2.1 (medora_trf_spare), scan_shift: passed
   release 2.1 (medora_trf_spare), reset: passed
   release 3.0 (medora_trf_lp): SIGNOFF PASS medora_trf_lp: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 3.0 (medora_trf_lp), floorplan: passed
   release 3.0 (medora_trf_lp), clock: passed
   release 3.0 (medora_trf_lp), scan_shift: passed
   release 3.0 (medora_trf_lp), reset: passed
   make signoff rc=0 in 11230 s

The ``lock`` check is not applicable in a checkout without the lock beside it. The
working checkout gives LOCK PASS (``signoff lock``), with ``signoff/pending`` empty.
Release 3.0's level counted 30 checks in its own runs in the working checkout, where
``lock`` runs; here it counts 29, the same checks but ``lock``.

Times
=====

.. list-table::
   :header-rows: 1

   * - part
     - started, ended (UTC)
     - time
   * - synthesis, layouts and views of the six releases
     - 13:25, 13:40
     - 14.7 min
   * - lane 1: release 1.0's sign-off, then its own checks
     - 13:40, 14:15
     - 34.9 min, 0.7 min
   * - lane 1: release 2.0's sign-off, then its own checks
     - 14:15, 15:13
     - 56.6 min, 1.0 min
   * - lane 1: release 2.2's sign-off, then its own checks
     - 15:13, 16:10
     - 56.1 min, 1.1 min
   * - lane 2: release 1.1's sign-off, then its own checks
     - 13:40, 14:36
     - 55.9 min, 0.7 min
   * - lane 2: release 2.1's sign-off, then its own checks
     - 14:36, 15:34
     - 57.0 min, 1.1 min
   * - lane 2: release 3.0's sign-off, then its own checks
     - 15:34, 16:32
     - 56.9 min, 0.8 min
   * - whole run
     - 13:25, 16:32
     - 187.2 min

Memory in use peaked at 32 GB (one-minute samples), with 15 GB or more free.

Check hold
==========

Commit ``2f8f642`` adds ``eco/check_hold.patch``, applied first to every level's copy of
the sources: the functional assertions of five units are held off from power-up and
from any cycle with ``scan_en`` or ``test_mode`` at 1 until the synchronized reset has
acted, and the bench's ``reset`` run ends with the integration notes' shift procedure,
entered with clusters in the engine. Before this run, on the working checkout:

* Synthesis of each level's patched copy was byte-identical with the netlist before the
  patch (MD5, first 12: release 1.0 ``d685b3c6e07c``, 1.1 ``52600cb190dd``, 2.0 and 2.1
  ``07dfce2f8853``, 2.2 ``184e76538683``, 3.0 ``a813e11fa88c``). ``make
  check-hold-synth`` repeats the comparison for release 1.0, whose flow synthesizes
  ``rtl/``; given a patch with one more hunk that resets ``readout_track`` to 62, it
  stops with "the patched sources synthesize to another netlist".
* The patched bench with the RTL without the hold stops in the ``reset`` run on the
  engine's issue-order assertion (``kalman_engine.v:1510``, ``done_track ==
  issue_tag[issue_head]``), at seeds 1 to 3 at four lanes and 1 to 6 at eight lanes;
  ``make check-hold-fails`` requires that at seed 1. With the hold, all twelve runs pass
  at seed 1, and the ``reset`` run at seeds 1 to 6 at four and at eight lanes.
* ``signoff run --only lock,design,bench`` passed on release 1.0's copy (16 of 16
  bench items) and ``--only design,bench`` on release 3.0's (16 of 16).

Rebuilt layouts
===============

Every layout rebuilt byte-identical with sign-off 11, and release 3.0's with the layout
adopted at ``cc5ef5a`` (final DEF MD5 ``344a92c57a71``):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12
     - the same as
   * - release 1.0's final DEF
     - ``e6b8707329b4``
     - sign-off 11
   * - release 1.1's ECO database, final DEF
     - ``e313b98d045f``, ``75d16da4ecb7``
     - sign-off 11
   * - release 2.0's final DEF
     - ``99f10860228f``
     - sign-off 11
   * - release 2.1's final DEF
     - ``ed5782cb7542``
     - sign-off 11
   * - release 2.2's final DEF
     - ``4d7d4224b31b``
     - sign-off 11
   * - release 3.0's final DEF
     - ``59a0a472c6b6``
     - the adopted layout of ``cc5ef5a``, which the level's own runs signed off

Figures
=======

The timing, power, drop and own-check figures of every level equal those of sign-off 11
(releases 1.0 to 2.2) and of the level's own runs (release 3.0). Coverage counts the
patch's few new lines and branches:

.. list-table::
   :header-rows: 1

   * - release
     - setup, hold (ps)
     - power (mW)
     - drop VDD, VSS
     - lines, branches
     - mutants, control mutants
     - skew, mean insertion at SS (ps)
   * - 1.0
     - +32.3, +9.6
     - 41.55
     - 1.51%, 1.28%
     - 99.775%, 99.341%
     - 30 of 30, 20 of 20
     - 42.3, 362.2
   * - 1.1
     - +30.0, +9.6
     - 41.65
     - 1.52%, 1.29%
     - 99.776%, 99.345%
     - 30 of 30, 20 of 20
     - 43.3, 362.9
   * - 2.0
     - +35.0, +10.6
     - 42.87
     - 1.52%, 1.30%
     - 99.776%, 99.345%
     - 30 of 30, 20 of 20
     - 52.5, 361.6
   * - 2.1
     - +35.2, +10.2
     - 43.08
     - 1.53%, 1.31%
     - 99.776%, 99.345%
     - 30 of 30, 20 of 20
     - 59.0, 355.4
   * - 2.2
     - +35.2, +10.2
     - 43.08
     - 1.53%, 1.31%
     - 99.777%, 99.345%
     - 30 of 30, 20 of 20
     - 59.0, 355.5
   * - 3.0
     - +31.7, +10.9
     - 40.78
     - 1.25%, 1.06%
     - 99.778%, 99.348%
     - 30 of 30, 20 of 20
     - 62.8, 369.8

Release 3.0's level in this run:

::

   figures: setup_slack_ns=0.031685 hold_slack_ns=0.010936 power_mw=40.777 cell_area_um2=9169.9 wire_length_um=4.9952e+05
   goals    power_mw 40.777 (at most 41.5); bench_cycles_per_cluster 8 (at most 8); die_area_um2 30798
   frozen   ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
   ir       drop/VDD 1.2511 % (at most 2.4), 8.76 mV at _096181_ (35.829, 42.39)
   ir       drop/VSS 1.0614 % (at most 2.4), 7.43 mV at clock_sram_buffer_1 (41.202, 42.66)
   coverage lines 99.778 %, branches 99.348 %; mutants 100 % (30 of 30), control 100 % (20 of 20)

   PASS  utilization        55.66% (cells 9294 um2, macros 7326 um2) against 53% +- 3
   PASS  vt mix             SLVT on 11.2% of 71345 cells (limit 35%)
   PASS  spare groups       41 groups of 12 cells, 55.0 um2 (0.59% of the cells, limit 0.7%), fixed and of their masters
   clock check at ss: 10822 registers, insertion 369.8 ps mean, 333.6 to 396.4 ps
     skew 62.8 ps (limit 80)
   scan shift: 16 passed, 0 failed
   reset: 0 errors in 402 cycles after the reset took effect

``runs/signoff.csv``
====================

``--record`` wrote each level's figures to ``runs/signoff.csv`` in the run's checkout.
Every value equals the committed file's, so the file did not change.

Failures on the way
===================

None in this run.

Release bars
============

``make release`` runs each level's sign-off again with ``--release``, in which an open
item fails. Release 3.0's bars ran on this run's build folder once lane 1 had ended, as
the command of ``make release-3.0`` (``signoff run signoff/medora_trf_lp.toml --release
-j 7``), beside lane 2's last level, from 16:22 to 17:23 UTC:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS medora_trf_lp: 30 passed; not applicable: lock, antenna, levels, faults  (3,624 s)

The bars of releases 1.0 to 2.2 were not run on this build. Their layouts are
byte-identical with those on which they passed before (releases 2.1 and 2.2 at sign-off
11, releases 1.0, 1.1 and 2.0 at sign-off 10); their sources now carry the check hold
patch, whose bench, coverage and mutant checks passed in this run's ordinary sign-off of
each level, but not under the release bars.
