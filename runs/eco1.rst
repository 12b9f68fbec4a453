====================
ECO 1 and sign-off 7
====================

ECO 1 makes release 1.1 from release 1.0's routed layout. A configuration write of
a negative value to r_y, r_z, q_ms, q_s0, q_c or p0_y to p0_t now stores zero
(Medora-TRF block specification, section Configuration registers). Sign-off 7 is
``make signoff`` from a clean checkout of commit ``0b0a99f`` on eight threads, with
``--record``. It rebuilt release 1.0 and signed it off, then built the ECO on its
database and signed that off with ``signoff/medora_trf_eco1.toml``. Both give SIGNOFF
PASS, and the floorplan, clock, scan shift and reset checks pass on both layouts. The
run took 104 minutes: 4 for both layouts and their views, 38 for release 1.0's
sign-off and own checks, and 61 for the ECO's.

::

   release 1.0: SIGNOFF PASS medora_trf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   release 1.0, floorplan: passed
   release 1.0, clock: passed
   release 1.0, scan_shift: passed
   release 1.0, reset: passed
   release 1.1 (eco1): SIGNOFF PASS medora_trf_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   release 1.1 (eco1), floorplan: passed
   release 1.1 (eco1), clock: passed
   release 1.1 (eco1), scan_shift: passed
   release 1.1 (eco1), reset: passed

``lock`` is not applicable in a clean checkout only, since no locked copy lies beside
it.

Release 1.0 rebuilt
===================

The rebuild of release 1.0 is byte-identical to sign-off 6's build: the final
database and DEF, the synthesis netlist, and the abstract, the three timing models,
the SPEF and the netlist of the views. Only the GDS differs, in the 2,244 bytes of
its structures' dates, which the GDS writer takes from the clock. Its sign-off
figures are sign-off 6's (+32.3 ps setup, +9.6 ps hold, 1.51% and 1.28% drop,
41.55 mW).

The patch
=========

``eco/noise_clamp.patch`` is one patch for the RTL, the model and the bench, and
``make`` applies it to a copy of ``rtl/``, ``model/``, ``tb/`` and ``design.json``
under ``build/medora_trf_eco1/source/``. The checkout's sources stay those of release
1.0.

* ``rtl/packet_unpacker.v``: the configuration register of each guarded address
  loads zero when the written data has bit 23 set.
* ``model/trf_model.sv``: the model's register write clamps those ten registers at
  zero.
* ``tb/medora_trf_tb.sv`` and ``design.json``: the test ``noise_clamp``, which runs
  after ``config_after_cluster`` in the same run, since the sign-off allows twelve
  runs. It writes -2^23, -1, other negative values, zero, small positive values and
  values up to 2^23 - 1 to the ten registers, all together and one at a time, and
  negative values to y0_base, y0_step, z0, ymap_min, zmap_min and the gate, and
  fits tracks after each write. With a flat map it then sends tracks whose clusters
  meet the prediction exactly, which are outliers only while the gate is below
  zero. The model judges every output word.

``make eco-test-fails`` builds the patched model and bench with release 1.0's RTL
and runs ``noise_clamp``. It fails, as it must:

::

   ERROR at cycle 1462: track 61 word mismatch: z got c25f want aed7; t got 890d2 want 250d2; P_yy got 800000 want 0; P_zz got 800000 want 0;
   ERROR at cycle 1558: track 14 word mismatch: y got ffeef6 want fff00e; ... P_yy got 800000 want 0; P_zz got 800000 want 0;
   BENCH FAIL: 10 errors
   noise_clamp: fails on release 1.0's RTL, as it must

On the patched RTL the same run passes in sign-off 7 (bench 16 of 16, all twelve
runs). Removing the clamp from any one of the ten registers, or adding it to
register 1, 2, 4, 5, 7 or 11, also made the test fail, in scratch copies of the RTL
that are not kept.

The ECO stage
=============

``make eco`` synthesizes the patched copy with the flow's synthesis script, and
``eco/netlist_diff.py`` compares that netlist with release 1.0's routed netlist. Both
are simulated on the same 2,048 random patterns at every port, register and macro
output. The inputs of 240 registers differ: bits 0 to 23 of the ten guarded
registers. Behind them the patched netlist has 48 gates (24 inverters, 23 NOR2 and
one NAND2) between nets that the released netlist already has, and the ten bit-23
registers take a constant 0, which gets a tie cell beside each register. 59 register
inputs read the same on every pattern but differ in structure and are skewed towards
one value; they are left as released, and the proofs below cover them.

``eco/eco_layout.tcl`` then works on release 1.0's final database. It adds the 58
cells, reconnects the 240 register inputs, and removes the two released buffers
that were left without loads (``rebuffer1371`` and ``rebuffer11405``). The new cells
start at the mean place of the cells they connect to, and the repairs run with every
released cell locked and every released cell and net held, so that they can only
size the new cells and buffer the new nets. Legalization, incremental global and
detailed routing of the touched nets, fill and supply connection follow. The stage
takes 30 to 40 seconds. An early version let the repairs shift two released cells by
one site each. Locking the released cells before the repairs, and not only around
legalization, kept every one in place.

.. image:: img/eco1_changes.png
   :width: 100%

Cells added (red) and removed (blue), drawn 3 um wide so that single cells show. The
new gates lie beside the configuration registers, which placement had spread
towards their readers in the engine.

The frozen table against release 1.0's final DEF:

::

   PASS  frozen       7 of 7 items passed
     ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
     clock_tree 0 changes, placement 0 changes (frozen.except allows the 2 removed buffers)
     cells_added 119, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 398
   PASS  goals        7 of 7 items passed
     cells_added 119 (at most 298), cells_removed 2 (at most 2), cells_moved 0 (at most 0),
     nets_rerouted 398 (at most 744)

The 119 added cells are the 48 gates, 10 tie cells and 61 buffers that the repairs
put on the new nets for slew. The stage itself touched 146 nets; the router rerouted
252 more beside them. The bounds come from the patch's own synthesis
(``plan.json``): the gates, the ties and one buffer for each changed register input;
the released cells left without loads; no cell moved; and twice the 122 touched
nets, the tie nets and one buffer net for each changed input.

Timing, power and drop, before and after
========================================

=================================  ==================  ==================
figure                             release 1.0 (6, 7)  release 1.1 (7)
=================================  ==================  ==================
setup, func, SS                    +32.3 ps            +30.0 ps
setup, shift, SS                   +34.5 ps            +34.5 ps
hold, func and shift, FF           +9.6 ps             +9.6 ps
clock skew, sign-off               42.8 ps             44.2 ps
port register skew, SS             16.8 ps             17.5 ps
power at the virus's window, TT    41.55 mW            41.65 mW
drop, VDD                          1.511%              1.520%
drop, VSS                          1.281%              1.289%
cells placed                       67,867              67,984
wire length                        490,711 um          496,789 um
electrical                         13 of 13            13 of 13
=================================  ==================  ==================

The worst setup path is the same in both, ``u_trilinear_interpolator``
``stage1_fraction_z[2]`` to ``z_point[10][13]``. It lost
2.3 ps, which is put down to the router's rerouting of nets beside the touched
ones; the path itself was not traced net by net. The flow's own extraction reads the
worst setup slack at 21.8 ps after the stage, against 24.5 ps before. Hold is
unchanged. The drop rises by less than 0.01 point on each rail. The worst instance
is still the clock trunk's root for VDD and the clock mux for VSS.

.. image:: img/eco1_routed.png
   :width: 100%

.. image:: img/eco1_ir.png
   :width: 100%

Proofs and other checks
=======================

* The sign-off's ``equiv`` check proves the final netlist equal to the patched
  synthesis (10,791 registers, 258 outputs, 1,024 macro inputs), and ``rtl`` proves
  it equal to the patched RTL except for 839 of 33,625 compare points in the
  engine's multipliers, which rest on 64 random runs of 20,000 cycles, as in
  release 1.0.
* ``make eco-equivalence`` proves the final netlist equal to the patched RTL with
  eqcheck in two steps, the patched synthesis against the RTL and the final netlist
  against the patched synthesis, both EQUIVALENT (exit 0). A single proof of the
  final netlist against the RTL ended without an answer with the stages of either
  synthesis as hints (Tools, section Equivalence).
* Coverage 99.769% of lines and 99.323% of branches, mutants 30 of 30 and 20 of 20,
  on the patched design. The sustained workload still reads 8 cycles per cluster,
  and the virus 0.9062 of lane cycles.
* ``make eco-liberty-check``: release 1.1's timing models, built on the sign-off's
  parasitics, pass all 12 comparisons at each corner (worst -1.62 ps, TT).
* The abstract of 1.1 is byte-identical to that of 1.0. The ``rebuilt`` check
  passes on ``views/release_1.1/``.

Not checked
===========

* The 59 register inputs that simulation left undecided were not compared by the
  diff, only by the proofs of the whole netlist.
* The bench's new test ran with seed 1 only.
* The ECO's ``--release`` bars were not run separately; ``make release`` runs them
  for both configurations.
* The sign-off's ``antenna`` check is not applicable, since the kit has no antenna
  rules, and the router's 16 markers at the abutting SRAMs remain, as in release 1.0.
