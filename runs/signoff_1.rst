==========
Sign-off 1
==========

The first whole sign-off run, on the layout rebuilt by ``make gds`` from a clean
checkout of commit ``95bec33`` (both modes, every group, 21 minutes on eight
cores). It was run to see every check once on the full-size routed design, before
the grid was sized for the worst bump phase.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  parasitics   21 of 74416 loaded nets have no or partial parasitics: clock_sram_0, ...
   ERROR rtl          final.v:260576: Cannot add cell `\clock_sram_0' because a signal
                      with the same name was already created
   FAIL  electrical   port_buffers: 16 ports meet logic with no buffer or pad between:
                      rst_n, scan_out[0], ...
   FAIL  gatesim      synth/test=basic: fails from ones: unexpected word for track 63
   SIGNOFF FAIL medora_trf (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, electrical, record; open: goals

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +42.5 ps
   * - hold slack, func, FF
     - +6.5 ps
   * - clock skew, insertion at SS
     - 79.6 ps, 294 ps
   * - port skew
     - 33.7 ps
   * - utilization
     - 55.7%
   * - router violations, DRC violations
     - 0, 0 (53,759 markers in rules that stock blocks break too)
   * - lines and branches covered
     - 99.8%, 99.3%
   * - mutants caught
     - 93% of all, 100% in control logic

Three causes account for every failure. The clock-tree stage named the buffers
that join the SRAM clock pins to the register tree after the nets they drive
(``clock_sram_N``), so the written netlist had an instance and a net of one
name, which the netlist reader refuses. Every check that reads the final
netlist (rtl, equiv, structure, crossings, gatesim on it, power and therefore
ir) stopped there, and the extraction left those nets unannotated. The buffers
now have names of their own. Second, ``rst_n`` and the scan-out gates met logic
straight from their ports. A buffer put at each such port in the clock-tree
stage broke the output ports and was taken out again (record Sign-off 2), so
that item stays open. Third, the bench judged the track port before the power-up reset had
acted, so the gate simulations from an all-ones start failed in their second
cycle; the bench now waits for the reset. The record check needs
``runs/signoff.csv``, which a run with ``--record`` writes.

Not judged in this run: the IR drop at the worst bump phase (the configuration
had no bump sources yet), and the throughput goal, which stays open at 8.1 cycles
per cluster with four lanes.
