# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout](runs/img/routed.png)

The design is **not signed off**. The whole sign-off of the routed layout (record
`runs/signoff_2.rst`, commit `cc21568`) passes 25 checks and fails two: the IR drop at
the worst bump phase and two electrical items. The throughput goal stays open. Every
miss is listed with its figure in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps) | +24.9 ps worst setup slack, routed and extracted | sign-off 2, `cc21568` |
| hold at FF, 8 ps uncertainty | met | +9.2 ps | sign-off 2, `cc21568` |
| size | about 50,000 cells, LANES 4 to 8 | 58,029 cells at LANES = 4 | first synthesis, `c9a13f9` |
| outline | 4:1 at 53% | 345.6 x 86.4 um core, 53.0% after scan swap, 55.7% routed | sign-off 2, `cc21568` |
| SLVT share | at most 35% of cells | 8.9% | placement 1, `82ad248` |
| throughput | one cluster every 5 cycles (six lanes) | 8.1 cycles per cluster at four lanes (open) | sign-off 2, bench `test=workload` |
| refit loop | at most 40 cycles | 31 cycles (RTL assertion on every update) | bench, every run |
| static IR drop, worst bump phase | 2.4% at workload power (3% at 1.25 times) | 2.95% VDD, 2.47% VSS (open; SRAM power counted at 55.0 mW, see the record); 2.01% and 1.87% in the estimate at placement with the specification's SRAM power | sign-off 2, `cc21568`; IR estimate |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals, M8 and M9 supply | sign-off 2, `cc21568` |
| DRC, LVS, routing | clean | 0 violations beyond a stock block's, LVS and routing pass | sign-off 2, `cc21568` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 93% and 100% | sign-off 2, `cc21568` |

## Status

Closed: specification, interface, modulo schedule and review table (`doc/`), reference
model and self-checking testbench (all eleven runs pass on the RTL and on both netlists),
RTL of every unit at full size, constraints for both modes, the flow from synthesis to
GDS (`make gds`), the floorplan, clock and scan checks, the scan shift and reset
simulations, the early sign-off and the equivalence proof of the placed netlist, and a
whole sign-off run of the routed layout.

Open (see `signoff/pending`): the IR drop at the west end of the strip, slew on the map
gather clock gate's enable, buffers on `rst_n` and the scan outputs, and the throughput
goal of the six-lane plan, since the lane count follows the cell count. Not yet done:
`make signoff` as one target, RTL freeze, a directed test that writes the map while a
cluster is in the engine and accepts either outcome, and better tests for the two
surviving mutants, which change only the scheduler's round-robin order.

## Building

The test command, run by CI on every landing:

    make ci

It runs the sign-off command on the sources (`lock`, `design`, `bench`, `mutants`), the
flow through scan stitching with the constraint, macro, supply, floorplan and scan checks,
the scan shift simulation through all 16 chains and the four-state reset simulation (each
with its fail demonstration), the early sign-off on the placed DEF in both modes, and the
equivalence proof of the placed netlist. It took 7 minutes on six threads before mutants
joined; mutants add about 6.

Stages one by one: `make synth floorplan pdn scan_swap place_global scan_stitch
place_detail`, each with a saved database under `build/medora_trf/`. A stage is redone
when the content of its inputs changes. `THREADS` sets the thread count (4 by default).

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
