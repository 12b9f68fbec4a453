=======================================
Release 2.1: spare-cell base, trials 1-4
=======================================

Release 2.1 is release 2.0 with 41 spare-cell groups in its base layers, built by
the grade's flow with the spare stage ahead of global placement (``make
spare-base``, settings in ``flow/settings/spare.tcl`` and ``spare/settings``). The
groups and their derivation are in the Medora-TRF block specification, section
Spare cells. Every trial below starts from the same clock-tree database, with four
to six threads, in a folder of its own. The first layout is commit ``c886d11``.

.. image:: img/spare_placed.png

The picture is the placed design of the adopted layout: cells in grey, macros
outlined, spare groups in red. The groups sit in three bands, denser in the front
end, the queue zone and the engine's south band, with the map zone's south groups
in the channels between the banks and one extra group beside the fourth bank,
which the coverage pass added for a row point 26.2 um from the grid's groups.

Spare stage
===========

::

   spare: farthest row point (63.4, 1.1) um is 26.2 um from a group
   spare: farthest row point (62.4, 24.8) um is 22.7 um from a group
   spare: 41 groups of 12 cells, 55.0 um2, 0.65% of 8476 um2 of cells

The stage measures the share against the cells before repair. On the routed
layout the floorplan check reads 0.59% of 9,292 um2, and the farthest row point,
sampled every half micron, lies 22.9 um from a group.

First layout and the sign-off's view of the spare cells
=========================================================

The first layout (``c886d11``, the recovery with its 100 ps floor on the control
units) routed at 55.65% with setup +28.3 ps and hold +12.1 ps at the flow's
extraction. Before the whole run, ``signoff run signoff/medora_trf_spare.toml
--only slack,equiv,rtl --out build/signoff/spare_probe`` read it:

::

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          ... (839 of 33660 compare points rest on 20000 random cycles)
   PASS  slack        36 of 36 items passed, 241 s
   figures: period_ns=0.998 setup_slack_ns=0.035177 hold_slack_ns=0.008707

The equivalence checks take the spare gates, whose outputs are open, and the
spare flip-flops, whose outputs only feed the scan chains, as they are: no entry
was needed. Hold at FF was +8.7 ps, below the aim of +9.6 ps, on five paths from
``cluster_data`` into the input register (``cluster_data[96]`` to
``slot1_data[96]``), which the flow read at +12.1 ps or more.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - routed area (um2)
     - flow hold
     - result
   * - 1
     - the recovery without the control floor
     - 16,616
     - not read
     - the same area as with it (16,617), so the floor is not what keeps the
       area above release 2.0's: the recovery's size pass moved 2,026 cells here
       and 7,545 on release 2.0, because its 2,000-cell chunks went back whole
       when the worst slack fell below its start (18.1 ps here)
   * - 2
     - chunks of 250 cells
     - 16,602 (55.60%)
     - +6.3 ps
     - 6,728 cells a size down, but one track-store data input kept +6.3 ps
       after the ECO stage's hold repair; not adopted
   * - 3
     - ECO hold margin 14 ps
     - 16,633
     - +13.9 ps
     - 454 more hold cells for five port paths; not adopted
   * - 4
     - a second hold repair to 15 ps on the input ports' nets alone
     - 16,618 (55.65%)
     - +12.1 ps
     - 15 hold cells; sign-off hold +10.2 ps at FF in both modes
       (``--only slack``, setup +35.2 ps); adopted in ``spare/settings/eco.tcl``

Adopted layout
==============

Trial 4 is the base of commit ``0e4dac0`` onwards. The floorplan check on its
final DEF:

::

   PASS  utilization        55.65% (cells 9292 um2, macros 7326 um2) against 53% +- 3
   PASS  vt mix             SLVT on 9.7% of 71877 cells (limit 35%)
   PASS  spare groups       41 groups of 12 cells, 55.0 um2 (0.59% of the cells, limit 0.7%), fixed and of their masters
   PASS  spare reach        farthest row point at (62.9, 24.3) um is 22.9 um from a group (limit 25 um)

.. list-table::
   :header-rows: 1

   * - aim
     - target
     - trial 4
   * - setup at SS, before routing
     - the grade's 10 ps margin held
     - +18.1 ps at global route after the recovery
   * - setup at SS, sign-off
     - met
     - +35.2 ps (``rst_n``)
   * - hold at FF, sign-off
     - +9.6 ps in both modes
     - +10.2 ps in both modes
   * - routed utilization (floorplan check)
     - at most 55.6%
     - 55.65%, missed by 0.05 points
   * - SLVT
     - at most 35%
     - 9.7%

The utilization misses the aim. The spare groups add 55.0 um2, or 0.18 points,
to release 2.0's 55.38%, and the recovery, with chunks of 2,000 cells as in
release 2.0, recovered less area on this placement. Trial 2 reached 55.60% with
smaller chunks but left a track-store input at +6.3 ps of hold, which the hold aim
rules out. The figure stands as the best within the floorplan check's 53% plus or
minus 3.

Control units' slack
====================

``make spare-control-slack`` reads the routed database at SS with the router's
extraction. The recovery changes no cell in these units' fan-in whose paths have
less than 105 ps, and takes none below 100 ps, so an endpoint under 100 ps had less
before the recovery. The unpacker has 53 such endpoints: 23 registers of the
coordinate conversion's products (``row_product``, ``pad_*_product``,
``time_*_product``), 26 bits of the queue reservation counts (``reserved_count``),
3 of ``push_first`` and the enable of the input slot's clock gate. A metal fix on
those paths has less than 100 ps to spend.

::

   control u_packet_unpacker   1470 endpoints, worst    34.9 ps at u_packet_unpacker.row_product[17]/D, 53 below 100 ps
   control u_refit_scheduler    550 endpoints, worst   153.0 ps at u_refit_scheduler.issue_groups[14]/D, 0 below 100 ps
   control u_track_output       334 endpoints, worst    84.9 ps at u_track_output.finished_groups[60]/D, 1 below 100 ps
   control outputs            worst    93.3 ps at cluster_ready

.. list-table:: Configuration enables and unknown count, setup slack at SS (ps)
   :header-rows: 1

   * - endpoint
     - slack
   * - clock-gate enables of registers 0 to 19
     - 148.8 (register 6) to 329.9 (register 2)
   * - clock-gate enable of register 11, the gate
     - 274.8
   * - unknown count, bits 0 to 5
     - 375.2, 306.4, 321.9, 297.3, 258.9, 267.6

Not run
=======

This record read only ``slack``, ``equiv`` and ``rtl`` on the first layout and
``slack`` on trial 4; the whole sign-off of trial 4's layout is sign-off 11 (run record
"Sign-off 11"), which passes. The unpacker's product
registers were not checked against their slack before the recovery, which no
database keeps.
