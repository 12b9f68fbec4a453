==========
Sign-off 2
==========

The second whole sign-off run, on the layout rebuilt by ``make gds`` from a
clean checkout of commit ``cc21568``, with the grid sized for the worst bump
phase and the bumps of that phase as IR sources. It took 17 minutes on 14
cores and was recorded (``runs/signoff.csv``).

.. image:: img/routed.png
   :width: 100%

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          (833 of 33625 points rest on 20000 random cycles)
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   slew/func/SS: 15 pins over; worst u_map_fetch.u_gather_gate.u_icg/ENA
                      0.4772 ns (at most 0.32)
                      port_buffers: 16 ports meet logic with no buffer or pad between: rst_n,
                      scan_out[0], ...
   FAIL  ir           drop/VDD: 2.9514 % (at most 2.4), 20.7 mV at
                      u_map_fetch.bank[0].u_bank.u_macro (30.262, 22.248)
                      drop/VSS: 2.4666 % (at most 2.4), 17.3 mV at the same bank
   OPEN  goals        bench_cycles_per_cluster: 8.1 (at most 5)
   SIGNOFF FAIL medora_trf (not signed off): 25 passed; failed: ir, electrical;
   open: goals

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 1 (``95bec33``)
     - sign-off 2 (``cc21568``)
   * - checks passed
     - 18
     - 25
   * - setup slack, SS
     - +42.5 ps
     - +24.9 ps
   * - hold slack, FF
     - +6.5 ps
     - +9.2 ps
   * - clock skew, insertion at SS
     - 79.6 ps, 294 ps
     - 77.2 ps, 391 ps
   * - utilization
     - 55.7%
     - 55.7%
   * - power of the workload
     - not run
     - 71.1 mW, 55.0 of it in the SRAMs
   * - IR drop, worst bump phase
     - not run
     - 2.95% VDD, 2.47% VSS

The netlist now reads, so every check that failed on the name clash passes. The
port buffers that an intermediate commit added after placement were taken out
before this run: they moved each output port onto a new net and left the old
net with the port's name, which the sign-off read as 244 loops and fighting
drivers on ``track_data``.

Three items stay open. The IR check adds the locked ``power.macro_mw`` to each
SRAM's own Liberty power, so the twelve macros draw 55.0 mW where the
specification gives 22.0 mW at one access a cycle. The project's estimate at
placement, with the specification's SRAM power, gave 2.01% on VDD. The worst
point is in either case the westmost map bank, about 95 um from the nearest VDD
bump at that phase, and the grid there needs more metal. The slew misses are
15 pins on the enable of the map gather clock gate and its driver, which has a
high fan-out and is not repaired after the tree. The port-buffer item needs a
buffer on ``rst_n`` that keeps its budget, and buffers after the scan-out gates.

Not run: the scan shift and reset simulations on this routed netlist (they ran
on the stitched and placed netlists), and IR at phases other than the worst
ones found at placement.
