# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout of release 2.0](runs/img/speed_routed.png)

The block is released in three parts. **Release 2.0** (layout of commit `f5b78c8`) is the 1002 MHz
speed grade of release 1.1: the same function at 998 ps, in release 1.0's die, core and
pins, with its own layout (`speed/`). **Release 1.1** is commit `0b0a99f`: release 1.0's
routed layout with one functional ECO (`eco/`), in which a configuration write of a
negative value to a variance or noise register (r_y, r_z, q_ms, q_s0, q_c, p0_y to p0_t)
stores zero. **Release 1.0** is commit `f74d725`.

Releases 1.0 and 1.1 are **signed off**: sign-off 8 (`runs/speed_signoff.rst`), `make
signoff` from a clean checkout of `1d506ce`, rebuilt both byte-identical with the flow
changes of the speed grade and gave SIGNOFF PASS for each, as sign-offs 6 and 7 did, and
the project's floorplan, clock, scan shift and reset checks pass on both layouts.
Release 2.0 is **not yet signed off by one run**: in sign-off 9 (`make grade-signoff`
from a clean checkout of `478ac7d`) 28 checks and the four own checks passed, and the
frozen check could not start because that target had not built release 1.0's final DEF;
run alone afterwards on the same layout it passes. Commit `f3999f6` mends the target, and
the next `make signoff` must give the three verdicts in one run.

## Release 2.0: what the speed grade changed

The grade has the RTL of release 1.1 and no RTL change of its own: `make grade` copies
release 1.0's sources into `build/medora_trf_1002/`, applies the clamp patch and runs the
whole flow there at 998 ps (25 times 40.08 MHz), four lanes, one cluster every eight
cycles (125 M clusters/s). Release 1.1 timed at 998 ps missed by 11.0 ps on the
interpolator (`runs/speed_plan.rst`); synthesis and repair at the new period closed it
with room to spare (`runs/speed_trial_1.rst`). Against release 1.0's implementation it
changes:

- the clock period, which the constraints take from `CLK_PERIOD_PS` (1039 ps when unset),
  with every exception and its reason unchanged;
- its own settings by stage (`speed/settings/`): 10 ps of setup margin in the repairs
  before routing, 9.7 ps of hold margin on the routed database with a second slew repair
  after the hold cells, and the SRAM power of the IR estimate at 998 ps;
- the floorplan copies release 1.0's pins (`PIN_SOURCE`), so that the pins and the LEF
  abstract, supply pins included, are byte-identical with release 1.0's; die, core,
  macros, grid and clock-tree structure are release 1.0's;
- placement, sizing, Vt, the clock tree's buffers and routing are its own, from the new
  netlist.

Its timing models are in `views/release_2.0/`; its abstract is `views/medora_trf.lef`.
Releases 1.0 and 1.1 rebuild byte-identical with the flow changes that the grade needed.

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

Release 2.0's figures are from sign-off 9 (`runs/speed_signoff.rst`, frozen check run
alone after it), release 1.1's from sign-off 7 (`runs/eco1.rst`) and release 1.0's from
sign-off 6 (`runs/signoff_6.rst`), both of which sign-off 8 reproduces, unless a row
names another run.

| target | specification | release 2.0 (sign-off 9, `478ac7d`) | release 1.1 (sign-off 7, `0b0a99f`) | release 1.0 (sign-off 6, `f74d725`) |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps); release 2.0 1002 MHz (998 ps) | +35.2 ps worst setup slack (the `rst_n` bound); +58.3 ps on the worst clocked path, lane 2's products (`slack_profile.tcl`, `runs/speed_trial_1.rst`) | +30.0 ps (interpolator, `stage1_fraction_z` to `z_point`) | +32.3 ps, same path |
| hold at FF, 8 ps uncertainty | met | +12.1 ps | +9.6 ps | +9.6 ps |
| port budgets, slew, capacitance, fanout | within limits | all pass in both modes | all pass | all pass |
| size | about 50,000 cells, LANES 4 to 8 | 58,856 cells in synthesis, 58,766 in the final netlist (size check's ceiling 150,000) | 57,982 in the patch's synthesis; 119 added and 2 removed in the layout | 58,480 at LANES = 4 (58,394 in the final netlist) |
| outline, fixed at RTL freeze | 4:1 at 53%, die 30,797.0 to 30,798.5 um2 | release 1.0's die, core and pins (frozen check: 0 changes); 55.98% routed | unchanged (die 30,797.6 um2); 55.7% routed | core 345.6 x 86.4 um, die 347.76 x 88.56 um; 55.6% routed |
| SLVT share | at most 35% of cells | 14.0% (own check) | 10.3% | 10.3% |
| clock skew and insertion delay (own check) | skew at most 80 ps | 51.3 ps skew, 359.5 ps mean insertion at SS; 42.3 ps and 268.9 ps at TT | 43.3 ps, 362.9 ps at SS; 34.7 ps and 271.3 ps at TT | 42.3 ps, 362.2 ps at SS; 33.9 ps and 270.7 ps at TT |
| throughput | one cluster every 8 cycles (four lanes) | 8.000 cycles per cluster (125 M clusters/s) | 8.000 (120 M clusters/s) | 8.000, no issue slot lost (`make issue-slots`) |
| refit loop | at most 40 cycles | 31 cycles (RTL assertion on every update) | 31 cycles | 31 cycles |
| power virus | every lane, bank cycle and track-store write busy | lanes 0.9062, banks 1.0000, 2.0 track-store writes per update | the same | the same |
| power at the virus's window, TT | recorded | 43.13 mW, of which 23.25 mW SRAMs | 41.65 mW, of which 22.4 mW SRAMs | 41.55 mW |
| static IR drop, worst bump phase, virus power | 2.4% (3% at 1.25 times) | 1.52% VDD, 1.31% VSS; hot spot at the west end, by the clock root | 1.52% VDD, 1.29% VSS | 1.51% VDD, 1.28% VSS |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals; M8 and M9 as release 1.0's (abstract byte-identical) | M2 to M7 signals, M8 and M9 supply | the same |
| DRC, LVS, routing | clean | 0 violations beyond a stock block's, LVS and routing pass | the same | the same |
| scan shift and reset (own checks) | every chain shifts; no control output unknown after reset | 16 of 16 chains; no unknown output, RTL and routed netlist | the same | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 100% and 100% | the same | the same |
| equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; eqcheck on the stitched netlist in CI | sign-off's equiv and rtl pass; eqcheck in two steps (`make eco-equivalence`) | sign-off's equiv and rtl pass |
| ECO bounds (own goals) | from the patch's synthesis | not applicable | cells added 119 (at most 298), removed 2 (at most 2), moved 0 (at most 0), nets rerouted 398 (at most 744) | not applicable |
| hand-off views | LEF, Liberty at SS, TT and FF equal to the ones rebuilt | rebuilt check passes, LEF held against release 1.0's; models within 2.39 ps of the flat block (`make grade-liberty-check`) | rebuilt check passes; within 1.62 ps (`make eco-liberty-check`) | rebuilt check passes; within 1.9 ps on sign-off 5's database |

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
views on the sign-off's parasitics, and its proofs. Release 2.0: its own copy of the
sources and build, its constraints at 998 ps through `CLK_PERIOD_PS`, its settings by
stage, the pin copy, its sign-off configuration with the frozen table and the LEF held
against release 1.0's, its views, `make signoff` and `make ci` with the grade as a third
level.

Open: nothing in `signoff/pending`. Release 2.0 still needs one whole run that gives
SIGNOFF PASS (above); its frozen check has passed only in a run of its own.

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
GDS of a rebuild differs from the last only in its structures' dates. For release 2.0:
its routed utilization is 55.98%, 0.02 points inside the floorplan check's bound, since
the hold repair on the routed database overshoots to about 12 ps whatever the margin
(`runs/speed_trial_1.rst`), and area recovery with the setup slack in hand was not tried;
the M8, V8 and M9 wiring was compared with release 1.0's by the frozen check only in a
scratch configuration, not in the committed one (`runs/speed_signoff.rst`).

## Building

The test command, run by CI on every landing:

    make ci

It runs five parts side by side, each on its own share of the cores (`CI_SHARES`):
the sign-off command on release 1.0's sources (`lock`, `design`, `bench`, `coverage`,
`mutants`, six threads); the same on the speed grade's patched sources at 998 ps (six
threads); release 1.1's patched bench (`lock`, `design`, `bench`, three threads); release
1.0's flow through scan stitching with the constraint, macro, supply, floorplan and scan
checks, the scan shift simulation through all 16 chains and the four-state reset
simulation (each with its fail demonstration), the early sign-off on the placed DEF in
both modes and the equivalence proof of the placed netlist (two threads); and the same
flow, checks, simulations, early sign-off and proof for the speed grade (two threads).
It passed in 33.4 minutes (2,001 s) on a clean checkout of `035fe4f`, over the aim of
20 minutes. The split: both flows with their checks, simulations, early sign-offs and
proofs ended by 203 s; release 1.0's sign-off checks by 946 s; release 1.1's bench and
the grade's sign-off checks by 1,991 s. The grade's mutant pass costs the time: its bench
and coverage ended by 971 s like release 1.0's, but its mutants took until 1,989 s,
where release 1.0's ended at 784 s beside its bench on the same number of threads. Why
the grade's pass started its mutant builds so much later was not traced; no check is
dropped.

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
its layout. It then builds the speed grade (`make grade`, into `build/medora_trf_1002/`)
and its views, and runs its sign-off and the same own checks on its layout. Each verdict
and each own check is printed on a line of its own. Sign-off 8 took 6.5 minutes for the
three layouts and their views, 37 for release 1.0's sign-off and own checks and 55 for
release 1.1's, on eight threads (`THREADS`); the grade's level alone (`make
grade-signoff`, sign-off 9) took 57.5 minutes. `make views` alone builds the GDS,
the LEF abstract, the Liberty models at SS, TT and FF, the SPEF, the netlists and the SDC
into `build/medora_trf/views/`, `make eco-views` those of release 1.1, and `make
views-signoff` adds the power-virus activity and the IR report of the last sign-off
(`views/README.rst`). `make grade-STAGE` runs a stage or target of the speed grade in its
own folder (`make grade-views`, `make grade-liberty-check`, `make grade-equivalence`).
`make release` runs the sign-off's release bars on the three builds.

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
| `speed/` | the 1002 MHz speed grade: its make rules, design description and settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, modulo schedule, design review, integration notes |
| `views/` | the committed LEF abstract and timing models, generated by `make views`; release 1.1's in `views/release_1.1/`, release 2.0's timing models in `views/release_2.0/` |
| `runs/` | the run table and a record of each run |
