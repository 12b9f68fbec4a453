==========
Sign-off 3
==========

The third whole sign-off run, and the first made by ``make signoff``: a clean
checkout of commit ``f833368`` was built from the RTL to the GDS, the sign-off
ran on the final layout in both modes, and the project's own checks ran on the
same layout. It took 37 minutes on six threads, with ``--record``, which renewed
``runs/signoff.csv``. The RTL is the frozen one of ``a0e53bf``
(``runs/rtl_freeze.rst``).

.. image:: img/routed.png
   :width: 100%

The picture leaves out M8 and M9, which cover the strip, and the cell outlines.
M7 (cyan) runs north and south, M6 (orange) east and west.

::

   PASS  electrical   13 of 13 items passed, 655 s
   PASS  slack        36 of 36 items passed, 660 s
   PASS  clocks       10 of 10 items passed, 1430 s
   PASS  coverage     3 of 3 items passed, 1443 s
   PASS  bench        15 of 15 items passed, 1449 s
   PASS  routing      6 of 6 items passed, 1804 s
   PASS  gatesim      22 of 22 items passed, 1855 s
   PASS  power        4 of 4 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 1983 s
   OPEN  ir           0 of 2 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2069 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN medora_trf (not signed off): 25 passed; open: ir, goals; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record
   floorplan: passed
   clock: passed
   scan_shift: passed
   reset: passed

``lock`` reads as not applicable in the clean checkout only, which has no locked
copy beside it to compare with. The worst paths:

::

   setup/func/SS    +15.0 ps  rst_n to u_reset_sync.u_stage1/D
   hold/func/FF      +8.8 ps  u_packet_unpacker.push_first[58] to u_pending_queue.stored_count[40][3]/SI
   output_setup/SS  +151 ps   u_reset_sync.u_stage2/QN to cluster_ready
   port_skew/SS     34.1 ps   of 51.95 at u_track_output.track_data[77]/CLK
   drop/VDD         2.9584 % (at most 2.4), 20.7 mV at u_map_fetch.bank[0].u_bank.u_macro (30.262, 22.248)
   drop/VSS         2.4721 % (at most 2.4), 17.3 mV at u_map_fetch.bank[0].u_bank.u_macro (30.262, 21.864)

Changes since sign-off 2
========================

Slew. The tree moved the map gather clock gate away from the inverter that drives
its enable, and nothing repaired the net after the tree, so the enable reached
477 ps against 320. Design repair now runs after the tree and again after global
routing. The worst slew at route is 258 ps.

Port buffers. Every port that meets logic now gets a buffer at its pin during
``place_detail``: ``rst_n``, the 16 scan outputs behind their ``test_mode`` gates,
``cluster_valid`` and ``test_mode``. The port keeps its net and name and the logic
moves to a new net behind the buffer, unlike the attempt before sign-off 2, which
renamed the port nets. The buffer on ``rst_n`` moves to the pin with the first
synchronizer flop, and that path is now the worst setup path, at +15.0 ps.

ECO stage. ``eco`` reads the routed database, extracts parasitics and repairs only
when setup, hold or an electrical limit misses its margin. In this run nothing
missed and the database went on unchanged. To see the repair path work, the stage
was run once on the same routed database with its margins raised to 20 ps of
setup and 12 ps of hold (not committed): it resized and added cells on 3,157
nets, legalized them with the rest locked, and rerouted those nets in about two
minutes. Setup went from +10.2 to +15.6 ps and hold from +8.2 to +14.5 ps in the
flow's own extraction, and the router left the same 16 markers at the abutting
macro edges as the routing stage, which the sign-off's routing check does not
count.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 2 (``cc21568``)
     - sign-off 3 (``f833368``)
   * - checks passed
     - 25, two failed
     - 25, none failed
   * - setup slack, SS
     - +24.9 ps
     - +15.0 ps
   * - hold slack, FF
     - +9.2 ps
     - +8.8 ps
   * - slew misses
     - 15 pins, worst 477 ps
     - none
   * - ports without a buffer
     - 16
     - none
   * - clock skew at SS (own check), insertion at SS
     - 77.2 ps, 391 ps
     - 64.7 ps, 387 ps (354 to 419)
   * - utilization (own check)
     - 55.7%
     - 55.6%
   * - SLVT share (own check)
     - 8.9% at placement 1
     - 10.7%
   * - power of the workload
     - 71.1 mW, 55.0 of it in the SRAMs
     - 71.1 mW, 55.0 of it in the SRAMs
   * - IR drop, worst bump phase
     - 2.95% VDD, 2.47% VSS
     - 2.96% VDD, 2.47% VSS

The own checks: the floorplan check on the final DEF (utilization 55.6% against
53% within 3 points, SLVT on 10.7% of cells, 16 chains of 673 to 674 flops,
macros, pins and layers), the clock check with extracted parasitics at SS and TT
(skew 64.7 and 51.0 ps against 80, clock pin slew 42.6 and 30.1 ps, port
registers within 30.0 ps of the mean), the scan shift simulation of the routed
netlist (16 chains pass) and the four-state reset simulation of the RTL and the
routed netlist (no unknown control output).

Open
====

The IR drop is unchanged: the grid is the same, and the west end of the strip is
still some 95 um from the nearest VDD bump at the worst phase. The twelve SRAMs
count 55.0 mW in the sign-off, since it adds the specification's power at one
access a cycle to the macros' own Liberty power, where the specification gives
22.0 mW in all. The throughput goal stays open at four lanes. Both stay in
``signoff/pending``.

Not run: IR at bump phases other than the worst ones found at placement, and the
hand-off views.
