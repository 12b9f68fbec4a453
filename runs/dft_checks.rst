==========
DFT checks
==========

The scan shift and reset simulations ran at commit ``443ca26``, on netlists that the flow
built at the same commit on two threads: the stitched netlist (68,618 cells, 10,779 scan
flops) and the netlist after detailed placement and repair (68,124 cells). Both runs use the
kit's cell models, renamed to the LVT and SLVT flavours at run time, in four states and
without timing, with seed 1.

Scan shift
==========

Each chain took a lone one, a lone zero and random bits, 690 bits each, and 2,070 bits per
chain were compared at ``scan_out``. Lengths are those of the stitching, and the polarity is
the parity of the inverting stages that the netlist has on the chain. Repair added inverter
pairs on every chain (2 to 28 inverters), so the polarity is the same after it.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - polarity
     - inverters after repair
     - stitched
     - after repair
   * - 0
     - 673
     - inverted
     - 2
     - pass
     - pass
   * - 1
     - 674
     - kept
     - 12
     - pass
     - pass
   * - 2
     - 674
     - kept
     - 18
     - pass
     - pass
   * - 3
     - 673
     - inverted
     - 16
     - pass
     - pass
   * - 4
     - 674
     - kept
     - 12
     - pass
     - pass
   * - 5
     - 674
     - kept
     - 28
     - pass
     - pass
   * - 6
     - 673
     - inverted
     - 20
     - pass
     - pass
   * - 7
     - 674
     - kept
     - 12
     - pass
     - pass
   * - 8
     - 674
     - kept
     - 6
     - pass
     - pass
   * - 9
     - 673
     - inverted
     - 8
     - pass
     - pass
   * - 10
     - 674
     - kept
     - 6
     - pass
     - pass
   * - 11
     - 674
     - kept
     - 12
     - pass
     - pass
   * - 12
     - 673
     - inverted
     - 12
     - pass
     - pass
   * - 13
     - 674
     - kept
     - 4
     - pass
     - pass
   * - 14
     - 674
     - kept
     - 4
     - pass
     - pass
   * - 15
     - 674
     - kept
     - 10
     - pass
     - pass

The stitched netlist also passed with seed 7.

Reset
=====

Every register started unknown, ``rst_n`` was unknown for three cycles, low for four and then
high for 400 cycles with no traffic. The outputs were read once a cycle from the third edge
after ``rst_n`` fell, 402 cycles in all.

.. list-table::
   :header-rows: 1

   * - design
     - cluster_ready
     - track_valid
     - scan_out
     - cluster_ready rises
     - result
   * - RTL
     - known
     - known, low
     - known
     - third edge after the release
     - pass
   * - stitched netlist, scan off
     - known
     - known, low
     - unknown on chains 0, 1, 3, 13, 14 and 15 in every cycle
     - third edge after the release
     - fail
   * - netlist after repair, scan off
     - known
     - known, low
     - unknown on the same chains
     - third edge after the release
     - fail

In functional mode each ``scan_out`` shows the last flop of its chain, and on six chains that
flop holds data that the reset does not clear: map corner words on chains 0 and 1, and queue
seed slots on chains 3, 13, 14 and 15. The output stays unknown until those registers are first
loaded. The section Ports of Medora-TRF interface lets ``scan_out`` carry the chain outputs
after scan insertion, but the reset check asks for a known value. Gating each scan output with
``test_mode`` at the end of its chain (16 gates, and ``scan_out`` is then 0 in functional mode
as in the RTL), or ending every chain on a register that the reset clears, would settle it. The
stitching is left as it is until that is decided.

Fail demonstrations
===================

.. list-table::
   :header-rows: 1

   * - target
     - broken copy
     - what the check reported
   * - ``scan-shift-fails``
     - scan inputs of flop 100 of chain 3 and flop 400 of chain 9 swapped in the stitched
       netlist
     - chains 3 and 9 fail (958 and 803 of 2,070 bits wrong), the other 14 pass; the trace
       finds chain 3 fed from ``scan_in[9]`` through 973 flops and chain 9 from ``scan_in[3]``
       through 373
   * - ``reset-sim-fails``
     - reset of the input register's ready bit taken out of the RTL
     - ``cluster_ready`` unknown in cycle 2 after the release, the first cycle that the
       synchronized reset no longer gates it

Run times
=========

.. list-table::
   :header-rows: 1

   * - target
     - wall time (s)
   * - ``scan-shift``
     - 4.2
   * - ``scan-shift-fails``
     - 5.1
   * - ``reset-sim``
     - 2.7
   * - ``reset-sim-fails``
     - 1.1

Each includes writing the cell models and the chain plan; the simulations alone took 3 s or
less.

Fix of the reset failure
========================

The six unknown ``scan_out`` bits came from chains that end on data registers
without reset (map corner words and queue seed slots). Scan stitching now
drives each ``scan_out`` through an AND with ``test_mode`` (``scan_out_gate_N``),
so the port is 0 in functional mode, as in the RTL, and passes the chain in
shift mode. The chain traces of the floorplan check and of the shift simulation
pass through these gates.

.. list-table::
   :header-rows: 1

   * - target, stitched netlist
     - before the gates
     - with the gates
   * - ``reset-sim``
     - fail, ``scan_out`` unknown on chains 0, 1, 3, 13, 14, 15
     - pass, no control output unknown in 402 cycles
   * - ``scan-shift``
     - 16 chains pass
     - 16 chains pass
   * - equivalence with the RTL, scan held off
     - equivalent
     - equivalent

Both simulations now run in CI on the stitched netlist, with their fail
demonstrations.

Routed netlist
==============

From sign-off 3 on, ``make signoff`` runs both simulations on the netlist of the ``eco``
stage, which has the clock tree, the port buffers and every repair. In sign-offs 3
(``f833368``), 4 (``268a48f``) and 5 (``91d23d4``) all 16 chains shifted 2,070 bits each with no
mismatch, with the polarity traced through the scan-out gate and its port buffer, and the
reset simulation saw no unknown ``cluster_ready``, ``track_valid`` or ``scan_out`` in the
402 cycles after the reset took effect, on the RTL and on the routed netlist, with
``cluster_ready`` rising in the third cycle after the release.
