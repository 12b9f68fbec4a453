==================================
Release 2.2: metal-only ECO, tries
==================================

Release 2.2 refuses a gate write with data bit 23 set and counts it as an unknown
packet (Medora-TRF block specification, sections Configuration registers and
Errors). The patch (``eco/negative_gate.patch``) holds the RTL, model, bench and
design description change, and ``make eco2`` applies it after the clamp patch to a
copy of release 2.1's sources and synthesizes the copy for the proofs. The ECO stage
runs on release 2.1's routed database (``eco/spare_eco.tcl``). The stage adds, removes,
moves and resizes no cell: it connects free spare gates, reroutes their nets with
the fill in place, and checks that every cell of the base kept its master, place
and orientation. Every try starts from release 2.1's trial 4 layout (run record
"Release 2.1: spare-cell base").

.. image:: img/eco2_spares.png

Spare groups in red, the 5 spares that try 5 took in green (groups 18 and 21).

Try 5: the cut at the existing enables
======================================

Tries 1 to 4 took the change from a resynthesis of the patched RTL, which rebuilds
the count's whole next state. Try 5 cuts it by hand into release 2.1's routed
netlist (``eco/negative_gate_cut.tcl``, sourced by ``eco/spare_eco.tcl``). Every net
is found by query, tracing from named objects, and the script stops if the netlist
around them is not as expected:

- the gate's clock gate ``u_packet_unpacker.g_config[11].u_gate.u_icg``: its enable
  E is ``_053000_``, driven by ``_102417_``, an OAI21 whose B input is the reset
  released (one inversion behind ``u_reset_sync.u_stage2``'s QN). So E = ``~((w1 |
  w2) & rst_n)`` with w1 = ``net12833`` (``rebuffer17181``) and w2 = ``net3291``
  (``rebuffer3291``), and write11 = ``~(w1 | w2)``;
- the gate register's bit 23 ``u_packet_unpacker.g_config[11].value[23]``, whose
  synchronous reset clears it: its D input ``net3115`` (``rebuffer3115``) is a =
  ``rst_n & head[23]``;
- the six registers ``u_packet_unpacker.unknown_count[0..5]``: the walk back from
  their D inputs through the cells whose fan-in reaches a count register finds 22
  cells and three inputs from outside, two of them the reset (``net5304``,
  ``net7307``). The third, ``net2947`` (``rebuffer2947``), is the count's enable u,
  low to count (u = ``~is_unknown``), with two loads in the count's logic,
  ``_105996_/A2`` and ``_100575_/A``.

The equations, on those nets:

::

   new gate enable  E & ~a           = (write11 & ~head[23]) | ~rst_n
   refused          write11 & a      = write11 & head[23] while reset is released
   count enable     u' = u & ~refused = ~(is_unknown | refused), low to count

Under reset the count's next state is 0 whatever u' is, and E is 1. The plan uses
five spare gates:

.. list-table::
   :header-rows: 1

   * - plan gate
     - function
     - spare cell
     - distance from its place (um)
   * - ``cut_enable_n``
     - ``enable_n = ~E``
     - ``spare_18_inv_1``
     - 16.1 from the clock gate
   * - ``cut_gate_enable``
     - ``~(enable_n | a)``, AOI22 with A2 and B2 tied high, onto the clock gate's ENA
     - ``spare_18_aoi22_0``
     - 15.9 from the clock gate
   * - ``cut_write11``
     - ``write11 = ~(w1 | w2)``
     - ``spare_21_nor2_0``
     - 10.9 from ``unknown_count[0]``
   * - ``cut_count_n``
     - ``u_n = ~u``
     - ``spare_21_inv_0``
     - 11.1 from ``unknown_count[0]``
   * - ``cut_count_enable``
     - ``u' = ~((write11 & a) | u_n)``, AOI22 with B2 tied high, onto u's two loads
     - ``spare_21_aoi22_0``
     - 11.2 from ``unknown_count[0]``

The refusal is taken from E's inputs w1 and w2, not from E: E's driver is an
OAI21xp33, and loading it with the refusal's gates 16 um away put 227 ps of slew on
it (first run below). w1 and w2 are read on their own wires, which already run
from x = 89 and 100 um to E's driver at x = 176 um; a tap buffer at their far
drivers would only add delay. The count's gates sit in group 21, 11 um from the count
registers at x = 179 um; ``a`` arrives early and is read on its own wire too.

Bound on the nets rerouted, written into ``signoff/medora_trf_eco2.toml`` from the
plan before the sign-off run: 5 new nets, 5 existing nets that the gates read or whose
loads move (E, a, w1, w2, u), at most one tie net for each gate, and for each of the 3
nets read at their nearest copy (E, a, u) at most one tap buffer with its own net and
tie net: 5 + 5 + 5 + 2 x 3 = 21 touched nets, doubled for neighbours that the router
moves aside, 42.

Runs of the stage
-----------------

Setup slack at SS in ps from ``build/medora_trf_eco2/eco2/paths.txt``: the base's
extraction, the global routes, and the router's extraction after routing. Each run
takes about 15 s.

.. list-table::
   :header-rows: 1

   * - run
     - plan
     - gate enable
     - worst count bit, global / final
     - worst of the block, final
   * - 5a
     - refused_n = NAND2(E, a) beside the clock gate, a spare buffer to the count,
       NAND2 and INV at the count
     - 117.7 / 135.8
     - -108.4 / -88.4 (bit 4)
     - -88.4
   * - 5b
     - write11 = NOR2(w1, w2) and refused_n = NAND2(write11, a) beside the clock gate,
       NAND2 and INV at the count
     - 131.2 / 137.3
     - +10.9 / +23.7
     - +23.7
   * - 5c
     - as 5b, with the count's AND in one AOI22 that reads write11 and a
     - 131.7 / 132.0
     - +3.9 / +26.2
     - +26.2
   * - 5 (adopted)
     - as 5c, with write11's NOR2 beside the count
     - 112.7 / 123.5
     - +47.9 / +60.3
     - +28.3 (the base's)

In 5a the refusal's path ran through E's OAI21xp33 (138 ps with the new load) and
then three spare stages and a buffer over 50 um. In 5c write11's NOR2x1 drove 50 um
of wire (89 ps); beside the count, the strong drivers of w1 and w2 (a BUFx3 and an
INVx2) carry that wire, and the NOR2 drives 1.2 fF (65 ps). The adopted run's slew
at SS is at most 212 ps on the spares' pins (``spare_21_nor2_0/B``, w2's longer wire)
and 68.8 ps at the clock gate's enable, against the limit of 320 ps
(``build/medora_trf_eco2/eco2/slews.txt``).

Before and after
----------------

Setup slack at SS in ps, func mode, read by the sign-off:
release 2.1 from ``signoff run signoff/medora_trf_spare.toml --only slack`` on the
layout of ``0e4dac0`` (trial 4), try 4 and try 5 from ``signoff run
signoff/medora_trf_eco2.toml --only frozen,goals,equiv,rtl,slack,electrical`` on
their layouts (try 5: commit ``5e26cc7``, ``--out build/signoff/eco2_cut1``).

.. list-table::
   :header-rows: 1

   * - pin
     - release 2.1
     - try 4
     - try 5
   * - ``g_config[11].u_gate.u_icg/ENA``
     - +286.4
     - +220.0
     - +145.1
   * - ``unknown_count[0]/D``
     - +380.9
     - +69.4
     - +185.9
   * - ``unknown_count[1]/D``
     - +313.0
     - -188.7
     - +118.3
   * - ``unknown_count[2]/D``
     - +327.0
     - -166.1
     - +146.3
   * - ``unknown_count[3]/D``
     - +303.9
     - -300.9
     - +109.0
   * - ``unknown_count[4]/D``
     - +266.0
     - -214.2
     - +71.5
   * - ``unknown_count[5]/D``
     - +274.1
     - -357.8
     - +93.3
   * - worst of the block
     - +35.2
     - -357.8
     - +35.2 (the base's)
   * - spare gates, nets rerouted
     - 
     - 48 and 5 taps, 103
     - 5, 14
   * - spare inputs over the slew limit
     - 
     - 9
     - 0

::

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  frozen       9 of 9 items passed, 203 s
   FAIL  electrical   13 of 14 items passed, 222 s
           fail pending/slew/*: nothing fails under the pending row medora_trf_eco2:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 224 s
           fail pending/setup/*: nothing fails under the pending row medora_trf_eco2:slack:setup/*: remove the row
   PASS  rtl          7 of 7 items passed, 497 s
   ERROR goals        5 of 7 items passed, 0 s
   figures: period_ns=0.998 setup_slack_ns=0.035177 hold_slack_ns=0.010242

The two failures are the pending rows of try 4, which nothing fails under any more;
both rows are removed from ``signoff/pending``. The goals read 0 cells added, removed,
moved and resized and 14 nets rerouted against the bound of 42 (the check as a whole
reads error because ``--only`` measured no bench or area figure). Hold is +10.2 ps,
the base's.

How the change was found and mapped in tries 1 to 4
===================================================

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

Tries 1 to 4
============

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

Cause of try 4's miss
=====================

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

``make eco2-equivalence`` on try 5 proves the patched synthesis against the patched
RTL, the final netlist against the patched synthesis with registers free, and the
final netlist against the patched synthesis register by register, in a proof copy whose
41 spare flops are tied low (``eco/tie_spare_flops.py``, which checks that only scan
inputs, through buffers and hold cells, and scan-out gates read them; scan_en is held
at 0), all with scan held off:

::

   tie_spare_flops: 41 spare flops tied low, each read only by scan inputs and scan-out gates
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0 ...

With registers paired by name on the netlist as routed, the checker ends undecided
(exit 2) on the spare flops, which have no partner; the tie gives the third step
partners for every other register. ``make eco2-equivalence-fails`` runs the third step
on release 2.1's final netlist, which lacks the change, and now ends with a
counterexample at the seven points that the change touches:

::

   points that differ, with registers paired by name or behaviour (7): u_packet_unpacker.g_config[11].u_gate.u_icg:input, u_packet_unpacker.unknown_count[0]$_SDFFE_PP0P_:data, ... and 3 more
   Verdict: NOT-EQUIVALENT (exit 1)
   equivalence: release 2.1's netlist differs from the patched synthesis, with a counterexample, as it must

The same target first gives the tie script a netlist in which ``spare_00_sdfh_0``'s
output reaches a data input, and the script refuses it ("drives [('_065275_', 'D')],
not only scan inputs and scan-out gates"). Before try 5 the target ran the free-register
step, which ended undecided (exit 2, "no relation between the registers was found").

The timing models of try 5 are committed in ``views/release_2.2/``; ``make
eco2-liberty-check`` passes all 12 comparisons at each corner, with worst differences
of +1.71 ps at SS and +1.98 ps at TT (``cluster`` hold) and -1.62 ps at FF
(``scan_in`` setup).

Whole sign-off
==============

Release 2.2's whole sign-off, its release bar and its bench on the final netlist run in
sign-off 11 (run record "Sign-off 11").
