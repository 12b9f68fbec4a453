# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![placed layout](runs/img/placed.png)

The design is **not signed off**. It is placed, not yet routed: the figures below are
from synthesis, placement and the testbench, and no whole sign-off run has been made.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps) | +18.8 ps worst setup slack after placement, ideal clocks | placement 1, `82ad248` |
| hold at FF, 8 ps uncertainty | met | +10.1 ps after placement, ideal clocks | placement 1, `82ad248` |
| size | about 50,000 cells, LANES 4 to 8 | 58,029 cells at LANES = 4 | first synthesis, `c9a13f9` |
| outline | 4:1 at 53% | 345.6 x 86.4 um core, 53.0% after scan swap, 54.3% placed | placement 1, `82ad248` |
| SLVT share | at most 35% of cells | 8.9% | placement 1, `82ad248` |
| throughput | one cluster every 5 cycles (six lanes) | 8.09 cycles per cluster at four lanes (open) | bench `test=workload` |
| refit loop | at most 40 cycles | 31 cycles (RTL assertion on every update) | bench, every run |
| static IR drop, worst bump phase | 2.4% at workload power (3% at 1.25 times) | see `runs/ir_estimate.rst` (estimate) | IR estimate |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals, M8 and M9 supply | placement 1, `82ad248` |

## Status

Closed: specification, interface and review table (`doc/`), reference model and
self-checking testbench (all eleven runs pass on the RTL), RTL of every unit at full
size, constraints for both modes, the flow through scan-inserted detailed placement,
the floorplan check, the early sign-off and the equivalence proof of the placed
netlist, all in CI.

Open (see `signoff/pending`): the throughput goal of the six-lane plan, since the
lane count follows the cell count; clock tree, routing, GDS and the whole sign-off
run; coverage and RTL freeze; the sign-off IR check on the routed layout.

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
