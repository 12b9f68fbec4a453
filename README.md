# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout of release 1.1](runs/img/eco1_routed.png)

The block is **signed off** in two releases. **Release 1.1** is commit `0b0a99f`:
release 1.0's routed layout with one functional ECO (`eco/`), in which a configuration
write of a negative value to a variance or noise register (r_y, r_z, q_ms, q_s0, q_c,
p0_y to p0_t) stores zero. **Release 1.0** is commit `f74d725`. Sign-off 7
(`runs/eco1.rst`), `make signoff` from a clean checkout of `0b0a99f`, rebuilds
release 1.0 byte-identical to sign-off 6 and gives SIGNOFF PASS for it, then builds the
ECO on its routed database and gives SIGNOFF PASS for release 1.1 with its own
configuration (`signoff/medora_trf_eco1.toml`). The project's floorplan, clock, scan
shift and reset checks pass on both layouts. The commits after `0b0a99f` add the
two-step equivalence proof of the ECO, the Liberty check target of 1.1, CI's order,
documents and run records; none changes a layout, a source or a sign-off
configuration.

## Release 1.1: what the ECO changed

The RTL, model and bench change is one patch, `eco/noise_clamp.patch`, which `make`
applies to a copy of the sources under `build/medora_trf_eco1/`; the sources,
constraints and flow scripts in the checkout stay those of release 1.0. The patched
copy is synthesized, `eco/netlist_diff.py` finds the changed logic against release
1.0's routed netlist (240 register inputs, 48 gates and 10 ties), and
`eco/eco_layout.tcl` adds it to release 1.0's final database with every released cell
locked: 119 cells added (61 of them slew buffers on the new nets), 2 buffers removed
that were left without loads, no cell moved or resized, 398 nets rerouted. Ports, pins,
pin order, outline, clock tree and scan chains are unchanged, and so is the LEF
abstract. The bench's new test `noise_clamp` fails on release 1.0's RTL (`make
eco-test-fails`, 10 errors) and passes on the patched RTL. The views of 1.1 are in
`views/release_1.1/`, built on the sign-off's own parasitics, with one SPEF file.

## Targets and results

Release 1.1's figures are from sign-off 7 (`runs/eco1.rst`), release 1.0's from
sign-off 6 (`runs/signoff_6.rst`), which sign-off 7 reproduces, unless a row names
another run.

| target | specification | release 1.1 (sign-off 7, `0b0a99f`) | release 1.0 (sign-off 6, `f74d725`) |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps) | +30.0 ps worst setup slack (interpolator, `stage1_fraction_z` to `z_point`) | +32.3 ps, same path |
| hold at FF, 8 ps uncertainty | met | +9.6 ps | +9.6 ps |
| port budgets, slew, capacitance, fanout | within limits | all pass in both modes | all pass |
| size | about 50,000 cells, LANES 4 to 8 | 57,982 cells in the patch's synthesis; 119 added and 2 removed in the layout | 58,480 cells at LANES = 4 (58,394 in the final netlist) |
| outline, fixed at RTL freeze | 4:1 at 53%, die 30,797.0 to 30,798.5 um2 | unchanged (die 30,797.6 um2); 55.7% routed | core 345.6 x 86.4 um, die 347.76 x 88.56 um; 55.6% routed |
| SLVT share | at most 35% of cells | 10.3% (own check) | 10.3% |
| clock skew and insertion delay (own check) | skew at most 80 ps | 43.3 ps skew, 362.9 ps mean insertion at SS; 34.7 ps and 271.3 ps at TT | 42.3 ps skew, 362.2 ps mean insertion at SS; 33.9 ps and 270.7 ps at TT |
| throughput | one cluster every 8 cycles (four lanes) | 8.000 cycles per cluster | 8.000, no issue slot lost (`make issue-slots`) |
| refit loop | at most 40 cycles | 31 cycles (RTL assertion on every update) | 31 cycles |
| power virus | every lane, bank cycle and track-store write busy | lanes 0.9062, banks 1.0000, 2.0 track-store writes per update | the same |
| power at the virus's window, TT | recorded | 41.65 mW, of which 22.4 mW SRAMs | 41.55 mW |
| static IR drop, worst bump phase, virus power | 2.4% (3% at 1.25 times) | 1.52% VDD, 1.29% VSS | 1.51% VDD, 1.28% VSS |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals, M8 and M9 supply | the same |
| DRC, LVS, routing | clean | 0 violations beyond a stock block's, LVS and routing pass | the same |
| scan shift and reset (own checks) | every chain shifts; no control output unknown after reset | 16 of 16 chains; no unknown output, RTL and routed netlist | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 100% and 100% | 99.8% and 99.3%; 100% and 100% |
| equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; eqcheck in two steps (`make eco-equivalence`) | sign-off's equiv and rtl pass |
| ECO bounds (own goals) | from the patch's synthesis | cells added 119 (at most 298), removed 2 (at most 2), moved 0 (at most 0), nets rerouted 398 (at most 744) | not applicable |
| hand-off views | LEF, Liberty at SS, TT and FF equal to the ones rebuilt | rebuilt check passes; models within 1.62 ps of the flat block (`make eco-liberty-check`) | rebuilt check passes; within 1.9 ps on sign-off 5's database |

The block is flat, so flat timing across a hierarchy does not apply: the sign-off times
the one level with extracted parasitics in both modes.

## Status

Closed: specification, interface, modulo schedule and review table (`doc/`), reference
model and self-checking testbench (twelve runs, among them the sustained workload and the
power virus), RTL of every unit at full size, frozen at `a0e53bf` with two changes after the
freeze, each with its reason (`runs/rtl_freeze.rst`): the track store's assertion waits for
the first reset, and the reciprocal truncates so that the gain never exceeds one
(`runs/reciprocal.rst`). Constraints for both modes, the flow from synthesis to GDS with a
scripted ECO stage, the power grid at the power virus, the clock tree with clock gates on
their registers' tap (`runs/clock_tree_2.rst`), the floorplan, clock and scan checks, the scan
shift and reset simulations on the routed netlist, the hand-off views with `make views`, the
integration notes (`doc/integration.rst`) and `make signoff`. Release 1.1: the ECO patch,
its layout stage, its sign-off configuration with the frozen table and its bounds, its
views on the sign-off's parasitics, and its proofs.

Open: nothing in `signoff/pending`, for either release.

Weak points, listed and not hidden: the workload's figure of 8.000 is the pace at which the
testbench sends clusters, and the sustained throughput is held by the run's pace and lag
checks (`runs/power_virus.rst`); release 1.0's SPEF view comes from the router's extraction,
which reads 8.3% more capacitance than the sign-off's and almost no via resistance, while
release 1.1's is the sign-off's own (`views/README.rst`); from an all-ones start of the
RTL five other assertions (in the engine, the queue and the output) can fire before the first
reset, as `engine_slots_apart` did (`runs/throughput.rst`); the reciprocal's worst error at the
top of its range is now -7,816 ppm against +-3,895 before, and its effect on fit quality was
not studied; the trunk's double-width rule is written at the default width by the router; 16
router markers remain at the abutting SRAMs, which the sign-off does not count. For release
1.1: the ECO lost 2.3 ps of setup on a path away from the change, put down to rerouted
neighbour nets and not traced; 59 register inputs that the ECO's simulation could not tell
apart were left to the proofs of the whole netlist; eqcheck proves the ECO's netlist only in
two steps through the patched synthesis; the new bench test shares a run with
`config_after_cluster`, because the sign-off allows twelve runs, and ran with one seed; the
GDS of a rebuild differs from the last only in its structures' dates.

## Building

The test command, run by CI on every landing:

    make ci

It runs the sign-off command on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the
flow through scan stitching with the constraint, macro, supply, floorplan and scan checks,
the scan shift simulation through all 16 chains and the four-state reset simulation (each
with its fail demonstration), the early sign-off on the placed DEF in both modes, and the
equivalence proof of the placed netlist, and beside them, on four threads of its own,
release 1.1's patched bench (`lock`, `design`, `bench` of `signoff/medora_trf_eco1.toml`).
It took 14.3 minutes (858 s) on eight threads in a clean checkout of `67ce0d5`.

Stages one by one: `make synth floorplan pdn scan_swap place_global scan_stitch
place_detail cts route_global route_detail eco gds`, each with a saved database under
`build/medora_trf/`. A stage is redone when the content of its inputs changes. `THREADS`
sets the thread count (4 by default).

The sign-off and the hand-off views, outside CI:

    make signoff
    make views

`make signoff` builds release 1.0's final layout from the sources, the SRAM views without
power data that the power analysis reads and the hand-off views, runs the whole sign-off
on the layout in both modes, and then the project's own checks on the same layout:
floorplan, utilization and Vt mix, skew and insertion delay, and the scan shift and reset
simulations of the routed netlist. It then builds release 1.1 (`make eco`: the patched
copy, its synthesis and the ECO stage on release 1.0's database, into
`build/medora_trf_eco1/`) and its views, and runs its sign-off and the same own checks on
its layout. Each verdict and each own check is printed on a line of its own. It took 104
minutes on eight threads (`THREADS`) for sign-off 7. `make views` alone builds the GDS,
the LEF abstract, the Liberty models at SS, TT and FF, the SPEF, the netlists and the SDC
into `build/medora_trf/views/`, `make eco-views` those of release 1.1, and `make
views-signoff` adds the power-virus activity and the IR report of the last sign-off
(`views/README.rst`). `make release` runs the sign-off's release bars on both builds.

Release 1.1's own targets: `make eco-test-fails` shows the new bench test failing on
release 1.0's RTL, `make eco-equivalence` proves the ECO's final netlist equal to the
patched RTL, and `make eco-liberty-check` compares its timing models with its flat block.

Own checks beside the sign-off, each with a target that shows it fails on a bad input:
`make liberty-check` compares the timing models with the flat block, `make issue-slots`
counts the scheduler's issue slots and the map banks' cycles by cause, `make
map-handover` drives back-to-back map writes, and `make recip-accuracy recip-rtl
recip-posterior` check the reciprocal exhaustively. `make integration-tables` renews the
tables of the integration notes from a finished build and its sign-off.

Required tools: the sign-off command `signoff` (it alone signs off), and the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`, which also says which tool runs each step, with
OpenROAD, Yosys, Verilator and KLayout. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | one module per file, top `medora_trf` |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `constraints/` | SDC for `func`, `shift` and the layout flow |
| `flow/` | one Tcl script per stage, settings by stage, own checks |
| `eco/` | ECO 1: the patch, its make rules, the netlist diff and the layout stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, modulo schedule, design review, integration notes |
| `views/` | the committed LEF abstract and timing models, generated by `make views`; release 1.1's in `views/release_1.1/` |
| `runs/` | the run table and a record of each run |
