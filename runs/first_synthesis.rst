=================
First synthesis
=================

The whole RTL was synthesized at commit ``c9a13f9`` (the first commit that holds
every unit) with the project's synthesis script, at the SS corner, for 1039 ps,
with registers kept by name. The lane count was then set from these figures.

Cells by lane count
===================

.. list-table::
   :header-rows: 1

   * - LANES
     - II
     - cells
     - registers
     - area (um2)
   * - 4
     - 8
     - 58,029
     - 10,781
     - 14,758
   * - 5
     - 6
     - 62,317
     - 11,861
     - 15,343
   * - 6
     - 5
     - 65,050
     - 12,525
     - 15,738
   * - 7
     - 5
     - 66,105
     - 12,802
     - 15,936
   * - 8
     - 4
     - 70,429
     - 13,362
     - 16,414

``LANES`` is set to 4, the count nearest the planned 50,000 cells. It is still
16% above it. Four lanes give an initiation interval of eight cycles, so the
block sustains one cluster every eight cycles (120 M clusters per second), as
the requirements state for four lanes. The throughput goal of five cycles per
cluster is the six-lane figure and stays open in the pending list.

Cells by unit
=============

Each unit was synthesized alone with the same script. Instance counts are those
of the block. The sum exceeds the block's count because constants and shared
logic are merged across units in the flat run.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - planned cells
   * - ``packet_unpacker``
     - 5,286
     - 1,455
     - 4,000
   * - ``map_fetch``
     - 1,685
     - 673
     - 2,000
   * - ``trilinear_interpolator``
     - 6,993
     - 620
     - 8,000
   * - ``pending_queue``
     - 7,794
     - 1,593
     - 1,500
   * - ``refit_scheduler``
     - 3,016
     - 553
     - 2,000
   * - ``kalman_engine`` without lanes and reciprocals, LANES = 4
     - 20,592
     - 4,041
     - 11,000
   * - ``multiply_lane`` x 4
     - 8,076
     - 796
     - 12,000 (six lanes: 18,000)
   * - ``reciprocal_unit`` x 2
     - 4,372
     - 316
     - 3,000
   * - ``track_store``
     - 1,876
     - 408
     - 600
   * - ``track_output``
     - 1,057
     - 332
     - 1,000

The engine and the pending queue are the units far above the plan. The engine
holds every update in flight in slot registers, about 4,000 flip-flops, and its
narrow scalers and operand multiplexers add the rest. The queue
keeps a pointer pair, a stored count and a seed flag for each of the 64 FIFOs in
flip-flops. The lanes come out smaller than planned (2,019 cells each).
