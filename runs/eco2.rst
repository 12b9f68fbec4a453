==================================
Release 2.2: metal-only ECO, tries
==================================

Release 2.2 refuses a gate write with data bit 23 set and counts it as an unknown
packet (Medora-TRF block specification, sections Configuration registers and
Errors). The patch (``eco/negative_gate.patch``) holds the RTL, model, bench and
design description change, and ``make eco2`` applies it after the clamp patch to a
copy of release 2.1's sources, synthesizes the copy and runs the ECO stage on
release 2.1's routed database (``eco/spare_eco.tcl``). The stage adds, removes,
moves and resizes no cell: it connects free spare gates, reroutes their nets with
the fill in place, and checks that every cell of the base kept its master, place
and orientation. Every try starts from release 2.1's trial 4 layout (run record
"Release 2.1: spare-cell base").

.. image:: img/eco2_spares.png

Spare groups in red, the 53 spares that the final try took in green.

How the change is found and mapped
==================================

``eco/netlist_diff.py`` simulates the base's netlist and the patch's synthesis on
the same random patterns and lists the registers whose inputs differ, with the
patched cells behind them back to nets that the base has. ``eco/spare_patch.py``
writes those cells as one module of assignments from their Liberty functions, and
synthesis maps it onto the spare masters alone (NAND2, NOR2, INV, AOI22, OAI22,
XOR2, BUF). The stage then places each mapped gate at the mean of its drivers and
loads, relaxed along the chain, and takes the nearest free spare of its master.

The bench test ``negative_gate`` passes on the patched RTL at seeds 1 and 2 and
fails on release 2.1's RTL (``make eco2-test-fails``):

::

   ERROR at cycle 1791: track 36 unknown count 0 outside [1, 1]
   ERROR at cycle 1823: track 31 unknown count 0 outside [1, 1]
   BENCH FAIL: 10 errors

Tries
=====

Setup slack at SS in ps; "global" is the stage's estimate on the global routes
before detailed routing, "final" the router's extraction of the routed result.

.. list-table::
   :header-rows: 1

   * - try
     - plan and placement
     - spares
     - gate enable, global / final
     - worst count bit, global / final
     - worst of the block, final
   * - 1
     - 131,072 patterns: 2 changed inputs, 8 patched cells, 21 spare gates;
       each gate at the mean of every pin on its nets
     - 21
     - 99.2 / 138.9
     - -163.0 / -61.8
     - -61.8
   * - 2
     - as 1, each gate at the mean of its drivers and loads, relaxed along the
       chain
     - 21
     - 33.7 / 98.4
     - -33.1 / 44.4
     - -38.7 at ``cluster_ready``, whose reset net the new gates loaded
   * - 3
     - as 2, each released signal read from its nearest copy behind buffers or
       inverter pairs, and a far copy with under 200 ps through a spare buffer
     - 24
     - 28.0 / 94.5
     - -39.3 / 44.2
     - +28.3 (the base's)
   * - 3 on the whole change
     - 524,288 patterns: 7 changed inputs, 18 patched cells, 42 spare gates
       mapped for area
     - 47
     - 83.3 / 138.4
     - -792.8 / -613.5
     - -613.5
   * - 4
     - as 3 on the whole change, mapped for depth (``eco/patch.sdc``): 48 spare
       gates
     - 53
     - 159.9 / 207.2
     - -486.8 / -376.9
     - -376.9 at ``unknown_count[5]``

Try 3 met setup, but its plan was short. The sign-off's equivalence on that layout
(``--only frozen,equiv,slack``) failed on five registers:

::

   FAIL  equiv        5 of 6 items passed, 241 s
           fail registers: 5 of 10816 registers' next states differ from the synthesised netlist: u_packet_unpacker.unknown_count[1], u_packet_unpacker.unknown_count[2], u_packet_unpacker.unknown_count[3], u_packet_unpacker.unknown_count[4], u_packet_unpacker.unknown_count[5]

A refused write needs a configuration packet to address 11 with bit 23 set at the
head, about one pattern in 16,000, and a change of count bit 1 or above needs the
count's low bits set as well. At 131,072 patterns only bit 0 was seen to change. At
524,288 patterns all seven inputs change, and the patch's synthesis rebuilds the
whole six-bit count's next state behind them (18 cells, of which an AOI322, an
O2A1O1I and two AOI211). The stage now uses 524,288 patterns, and the sign-off's
``equiv`` and the equivalence checker (``make eco2-equivalence``) are what prove the
result.

Cause of the miss
=================

On the whole change the count's paths run through 10 to 12 spare gates. The
count's registers sit beside the output register at x = 179 um, on the engine's
south edge, and the decode of the head at x = 37 to 84 um in the map zone's upper
band, so each path crosses about 120 um. A group holds one NOR2 and two NAND2,
and the plan needs 15 NOR2, 17 NAND2 and 12 INV of its 48 gates, so the later gates take
spares up to 56 um from their places (``build/medora_trf_eco2/eco2/spares.txt``).
Each spare stage then drives up to 25 to 50 um of wire at drive x1, about 40 to 80
ps at SS. The gate enable's path, with five stages, keeps +207.2 ps.

Three well-founded tries on the whole change (placement by the chain, nearest copies
and buffered taps, mapping for depth) leave the count 376.9 ps short at the router's
extraction and 357.8 ps short at sign-off. No base-layer
change takes their place, so release 2.2 is not signed off, and the miss stands in
``signoff/pending``. A fix that meets timing would need either spares in the
engine's south band with more NOR2 per group, or a patch whose synthesis keeps the
count's incrementer and adds only the refusal to its enable (three gates), which
the synthesis of the whole RTL does not give.

Sign-off's read of try 4
========================

``signoff run signoff/medora_trf_eco2.toml --only frozen,goals,equiv,rtl,slack,electrical
--out build/signoff/eco2_probe3``:

::

   PASS  frozen       9 of 9 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 233 s
   FAIL  electrical   11 of 13 items passed, 374 s
           fail slew/func/SS: 9 pins over; worst spare_17_nor2_0/A 0.3224 ns (at most 0.32), spare_16_nor2_0/B 0.3215 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 376 s
           fail setup/func/SS: -0.35782 ns (at least 0), u_packet_unpacker.read_select$_SDFFE_PP0P_/QN to u_packet_unpacker.unknown_count[5]$_SDFFE_PP0P_/D; 5 of 22669 endpoints miss, by 1.228 ns in all
   PASS  rtl          7 of 7 items passed, 590 s
   figures: period_ns=0.998 setup_slack_ns=-0.35782 hold_slack_ns=0.010801

The frozen table with ``base_layers`` and ``clock_tree`` passes, and the goals read 0
cells added, removed, moved and resized and 103 nets rerouted against the bound of
326. (The goals check as a whole reads error in this run, because ``--only`` measured
no bench or area figure for the specification's own goals.) Hold is +10.8 ps. The
setup miss and the nine slews over the limit stand in ``signoff/pending``. The four own
checks pass on the layout: 16 chains shift with the spare flops, no output is unknown
after reset, skew is 57.6 ps at SS, and the floorplan check finds the 41 groups whole.

Equivalence checker
===================

``make eco2-equivalence`` proves the patched synthesis against the patched RTL and then
the final netlist against the patched synthesis, both with scan held off:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...

With registers paired by name, as release 1.1's second step runs, the checker ended
undecided (exit 2) on the 41 spare flops, which have no partner, so the second step
leaves registers free. ``make eco2-equivalence-fails`` runs that step on release 2.1's
final netlist, which lacks the change. It does not pass, but it ends undecided (exit 2,
"no relation between the registers was found") rather than with a counterexample.

Not run
=======

The whole sign-off and the release bars of release 2.2 have not run.
