# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout](runs/img/routed.png)

The design is **not signed off**. The whole sign-off of the routed layout, built by
`make signoff` from a clean checkout (record `runs/signoff_5.rst`, commit `91d23d4`),
passes 26 checks in both modes and leaves one open: the throughput goal of the six-lane
plan, which the four-lane block cannot meet. Of the project's own checks, the clock check
misses its skew bound (83.5 ps against 80 at SS), and the others pass. Both misses are
listed with their figures in `signoff/pending`. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps) | +33.2 ps worst setup slack (the `rst_n` bound), routed and extracted | sign-off 5, `91d23d4` |
| hold at FF, 8 ps uncertainty | met | +9.4 ps | sign-off 5, `91d23d4` |
| size | about 50,000 cells, LANES 4 to 8 | 58,029 cells at LANES = 4 (57,929 in the final netlist) | first synthesis, `c9a13f9`; sign-off 5 |
| outline, fixed at RTL freeze | 4:1 at 53% | core 345.6 x 86.4 um (53.0% after scan swap), die 347.76 x 88.56 um (30,798 um2); 55.8% routed | RTL freeze; sign-off 5, `91d23d4` |
| SLVT share | at most 35% of cells | 10.0% | sign-off 5, own check |
| skew and insertion delay (own check) | measured and recorded; the flow bounds skew at 80 ps | 83.5 ps skew (open), 392.5 ps mean insertion at SS; 65.9 ps and 293 ps at TT | sign-off 5, own check |
| throughput | one cluster every 5 cycles (six lanes) | 8.1 cycles per cluster at four lanes (open) | sign-off 5, bench `test=workload` |
| refit loop | at most 40 cycles | 31 cycles (RTL assertion on every update) | bench, every run |
| static IR drop, worst bump phase | 2.4% at workload power (3% at 1.25 times) | 2.34% VDD, 1.96% VSS, with the SRAMs counted at 55.0 mW (their Liberty power and the specification's 22.0 mW); 1.64% and 1.52% in the estimate at placement | sign-off 5, `91d23d4`; IR estimate |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals, M8 and M9 supply | sign-off 5, `91d23d4` |
| DRC, LVS, routing | clean | 0 violations beyond a stock block's, LVS and routing pass | sign-off 5, `91d23d4` |
| slew, capacitance, fanout, port buffers | within limits | all 13 items pass | sign-off 5, `91d23d4` |
| scan shift and reset (own checks) | every chain shifts; no control output unknown after reset | 16 of 16 chains; no unknown output, RTL and routed netlist | sign-off 5, own checks |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 100% and 100% | sign-off 5, `91d23d4` |

The block is flat, so flat timing across a hierarchy does not apply: the sign-off times
the one level with extracted parasitics in both modes.

## Status

Closed: specification, interface, modulo schedule and review table (`doc/`), reference
model and self-checking testbench (twelve runs, all passing on the RTL and on both
netlists, every mutant of the draw caught), RTL of every unit at full size, frozen at
`a0e53bf`, constraints for both modes, the flow from synthesis to GDS with a scripted ECO
stage on the routed database, port buffers, a power grid that meets the IR limit at the
worst bump phase, the floorplan, clock and scan checks, the scan shift and reset
simulations on the routed netlist, the early sign-off and the equivalence proof of the
placed netlist, coverage in CI, and `make signoff`.

Open (`signoff/pending`): the throughput goal of the six-lane plan, since the lane count
follows the cell count, and the clock skew of 83.5 ps at SS against the flow's bound of
80 ps. Weak points: the
power-virus run does not keep the map banks busy in every cycle, because the block
accepts a map write only about every three cycles (12,334 packets in 25,518 cycles of
`test=workload`, 3,043 of them clusters, sign-off 4); IR has run only at the worst bump phases found
at placement. Not yet done: the hand-off views (LEF, Liberty, SPEF).

## Building

The test command, run by CI on every landing:

    make ci

It runs the sign-off command on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the
flow through scan stitching with the constraint, macro, supply, floorplan and scan checks,
the scan shift simulation through all 16 chains and the four-state reset simulation (each
with its fail demonstration), the early sign-off on the placed DEF in both modes, and the
equivalence proof of the placed netlist. It took 13 to 17 minutes on eight threads in clean
checkouts of `c608e1a` and `8ec8cd9`.

Stages one by one: `make synth floorplan pdn scan_swap place_global scan_stitch
place_detail cts route_global route_detail eco gds`, each with a saved database under
`build/medora_trf/`. A stage is redone when the content of its inputs changes. `THREADS`
sets the thread count (4 by default).

The sign-off, outside CI:

    make signoff

It builds the final layout from the sources, runs the whole sign-off on it in both modes,
and then the project's own checks on the same layout: floorplan, utilization and Vt mix,
skew and insertion delay, and the scan shift and reset simulations of the routed netlist.
It took 28 minutes on twelve threads (`THREADS`) for sign-off 5.

Required tools: the sign-off command `signoff` (it alone signs off), and the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD, Yosys, Verilator and KLayout. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | one module per file, top `medora_trf` |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `constraints/` | SDC for `func`, `shift` and the layout flow |
| `flow/` | one Tcl script per stage, settings by stage, own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, modulo schedule, design review |
| `runs/` | the run table and a record of each run |
