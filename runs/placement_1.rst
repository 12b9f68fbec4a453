===========
Placement 1
===========

The first placement of the whole design at four lanes, at commit ``82ad248``,
in the 345.6 x 86.4 um core derived from the first synthesis. It ran synthesis,
floorplan, power grid, scan swap, global placement, scan stitching and detailed
placement with repair, on four threads, in 38 s.

.. image:: img/placed.png
   :width: 100%

Timing meets at SS with the constraints of the flow (both clocks, scan enable
and test mode left free, 5% derates on cells and nets, 10% on the macros, the
specification's uncertainties), with ideal clocks:

::

   u_kalman_engine.square_scaler[1].product[37]$_DFF_P_/D  966.06  947.28  18.78 (MET)
   u_kalman_engine.distance_scaler[3].product[30]$_DFF_P_/D  965.91  945.83  20.08 (MET)
   u_kalman_engine.u_recip_y.refined[23]$_DFF_P_/D  961.27  940.64  20.64 (MET)
   u_packet_unpacker.time_high_product[21]$_DFF_P_/D  974.31  953.53  20.78 (MET)

   u_trilinear_interpolator.z_point[10][0]$_DFF_P_/SI  12.91  22.99  10.07 (MET)

The worst setup paths are the engine's row-distance scalers, the reciprocal's
Newton step and the unpacker's time conversion, all within 21 ps of each other,
so no single path dominates. Hold at FF is met with ideal clocks; it has to be
repaired again once the tree is built.

.. list-table:: Floorplan check
   :header-rows: 1

   * - check
     - result
   * - utilization
     - 54.3% (cells 8,884 um2, macros 7,326 um2), target 53% within 3
   * - zone density
     - front end 29%, map 39%, queue 37%, engine 40% (limit 65%)
   * - scan chains
     - 16 chains of 673 to 674 flip-flops
   * - SLVT share
     - 8.9% of 68,124 cells (limit 35%)
   * - macros, keep-outs, pin sides, routing layers
     - all pass

Not run here: clock tree, routing, extraction and the sign-off timing. The IR
estimate of this placement is in its own record.
