# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout of release 1.0, sign-off 6](runs/img/routed.png)

The block is released in five parts. Release 1.0 is commit `f74d725`. Release 1.1
(commit `0b0a99f`) is release 1.0's routed layout with one functional ECO (`eco/`), in
which a negative value written to a variance or noise register stores zero. Release 2.0
(commit `6a2e64c`) is the 1002 MHz speed grade of release 1.1, with the same
function at 998 ps in release 1.0's die, core and pins and a layout of its own
(`speed/`). Release 2.1 (layout of commit `0e4dac0`, not yet signed off) is release
2.0 with 41 spare-cell groups in its base layers (`spare/`). Release 2.2 (`eco/eco2.mk`)
is a metal-only ECO on release 2.1 that refuses a negative gate write, cut by hand into
five spare gates (commit `5e26cc7`); it is not yet signed off. What each release changed, its own targets and its weak points
are given in the [release notes](doc/release_notes.rst).

## Targets and results

Release 2.1's figures are from its run record (`runs/spare_base.rst`, trial 4 of
`0e4dac0`, with the sign-off's `slack` check alone and the project's own checks),
release 2.0's from sign-off 10 (`runs/signoff_10.rst`) and release 1.1's from sign-off 7
(`runs/eco1.rst`), which sign-offs 8 and 10 reproduce, unless a row names another run.
Release 1.0's figures are in the release notes. Release 2.2's sign-off probe on `5e26cc7`
reads setup +71.5 ps at its worst count bit and the block's +35.2 ps (`runs/eco2.rst`);
it has no column until its whole sign-off.

| target | specification | release 2.1 (trial 4, not signed off) | release 2.0 (sign-off 10, `6a2e64c`) | release 1.1 (sign-off 7, `0b0a99f`) |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps); releases 2.x 1002 MHz (998 ps) | +35.2 ps worst setup slack (the `rst_n` bound, `--only slack`) | +35.0 ps (the `rst_n` bound); +38.9 ps on the worst clocked path, lane 0's `b` to `product_sum` (`runs/speed_hold.rst`) | +30.0 ps (interpolator, `stage1_fraction_z` to `z_point`) |
| hold at FF, 8 ps uncertainty | met | +10.2 ps in both modes (`--only slack`) | +10.6 ps in both modes | +9.6 ps |
| port budgets, slew, capacitance, fanout | within limits | port budgets pass; electrical not run | all pass in both modes | all pass |
| size | about 50,000 cells, LANES 4 to 8 | release 2.0's synthesis and 492 spare cells; size check not run | 58,856 cells in synthesis, 58,766 in the final netlist (size check's ceiling 150,000) | 57,982 in the patch's synthesis; 119 added and 2 removed in the layout |
| outline, fixed at RTL freeze | 4:1 at 53%, die 30,797.0 to 30,798.5 um2 | release 1.0's die, core and pins (floorplan check); 55.65% routed; frozen check not run | release 1.0's die, core, pins and M8 to M9 supply (frozen check: 0 changes); 55.38% routed | unchanged (die 30,797.6 um2); 55.7% routed |
| spare cells (release 2.1 on) | groups within 25 um of every row point, at most 0.7% of the cells | 41 groups of 12 cells, 55.0 um2 (0.59%), farthest row point 22.9 um (floorplan check) | none | none |
| SLVT share | at most 35% of cells | 9.7% (own check) | 11.8% (own check) | 10.3% |
| clock skew and insertion delay (own check) | skew at most 80 ps | 59.0 ps skew, 355.4 ps mean insertion at SS; 50.1 ps and 265.2 ps at TT | 52.5 ps skew, 361.6 ps mean insertion at SS; 43.5 ps and 270.5 ps at TT | 43.3 ps, 362.9 ps at SS; 34.7 ps and 271.3 ps at TT |
| throughput | one cluster every 8 cycles (four lanes) | release 2.0's sources | 8.000 cycles per cluster (125 M clusters/s) | 8.000 (120 M clusters/s) |
| refit loop | at most 40 cycles | release 2.0's sources | 31 cycles (RTL assertion on every update) | 31 cycles |
| power at the virus's window, TT | recorded | not run | 42.87 mW, of which 23.25 mW SRAMs | 41.65 mW, of which 22.4 mW SRAMs |
| static IR drop, worst bump phase, virus power | 2.4% (3% at 1.25 times) | not run | 1.52% VDD, 1.30% VSS; hot spot at the west end, by the clock root | 1.52% VDD, 1.29% VSS |
| signals on M1 to M7, power on M8 and M9 | as stated | M2 to M7 signals (floorplan check) | M2 to M7 signals; M8 and M9 as release 1.0's (abstract byte-identical) | M2 to M7 signals, M8 and M9 supply |
| DRC, LVS, routing | clean | not run | 0 violations beyond a stock block's, LVS and routing pass | the same |
| scan shift and reset (own checks) | every chain shifts; no control output unknown after reset | 16 of 16 chains with the 41 spare flops; no unknown output, RTL and routed netlist | 16 of 16 chains; no unknown output, RTL and routed netlist | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | release 2.0's bench | 99.8% and 99.3%; 100% and 100% | the same |
| equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass on the first layout | sign-off's equiv and rtl pass; the equivalence checker on the stitched netlist in CI | sign-off's equiv and rtl pass; the equivalence checker in two steps (`make eco-equivalence`) |
| ECO bounds (own goals) | from the patch's synthesis | not applicable | not applicable | cells added 119 (at most 298), removed 2 (at most 2), moved 0 (at most 0), nets rerouted 398 (at most 744) |
| hand-off views | LEF, Liberty at SS, TT and FF equal to the ones rebuilt | LEF byte-identical with release 1.0's; models within 1.98 ps of the flat block (`make spare-liberty-check`); rebuilt check not run | rebuilt check passes, LEF held against release 1.0's; models within 1.98 ps of the flat block (`make grade-liberty-check`) | rebuilt check passes; within 1.62 ps (`make eco-liberty-check`) |

The block is flat, so the sign-off times its one level with extracted parasitics in
both modes, and no hierarchical timing applies.

## Status

Releases 1.0, 1.1 and 2.0 are signed off. Sign-off 10 (`make signoff` from a clean
checkout of `6a2e64c` with an empty build folder) gave SIGNOFF PASS for the three in one
run, the project's floorplan, clock, scan shift and reset checks passed on the three
layouts, and `make release` passed on its build.

Releases 2.1 and 2.2 are not signed off. Their whole sign-off (`make signoff`, five
levels in two lanes, sign-off 11) has not run. What stands:

- Release 2.1 (layout of `0e4dac0`) passed the sign-off's `slack`, `equiv` and `rtl` on
  its first layout and `slack` on the adopted one, and the four own checks on its routed
  layout, with every spare flop shifting. Its utilization, 55.65%, misses its own aim of
  55.6% by 0.05 points (`runs/spare_base.rst`).
- Release 2.2's ECO (commit `5e26cc7`) is cut by hand at the existing enables into
  five spare gates and keeps every cell of the base. The sign-off's `frozen`, `equiv`,
  `rtl`, `slack` and `electrical` pass on it with `--only` (setup +71.5 ps at the worst
  count bit, 14 nets rerouted), and the equivalence checker proves the final netlist
  (`runs/eco2.rst`). Its four tries from the patch's synthesis missed setup by up to
  613.5 ps.
- Releases 1.0 and 2.0 rebuild byte-identical with sign-off 10's hashes after the flow
  changes of release 2.1 (see the release notes).

The figures of this README come from the runs and commits named in the table and in the
CI section below.

## Building

Required tools:

- the installed sign-off command `signoff`, which alone signs off
- synthesis, the router, the simulator and the equivalence checker, whose names,
  versions and steps are listed in [tools/README.rst](tools/README.rst)
- OpenROAD, Yosys, Verilator and KLayout
- the ASAP7 kit, read from `$FLOW_HOME/platforms/asap7`

The test command, run by CI on every landing, is `make ci`. It runs eight parts side by
side, each on its own share of the cores (`CI_SHARES`). Most of each sign-off part's
time is one compiler process that builds the bench, so the parts use far fewer cores
than their shares. On a clean checkout of `ff9419b` CI passed in 1,140 s (19.0 minutes)
on an otherwise quiet machine:

| part | threads | ended by |
|---|---|---|
| the sign-off command on release 1.0's sources (`lock`, `design`, `bench`, `coverage`, `mutants`) | 6 | 1,095 s (mutants 1,092 s) |
| the same on the speed grade's patched sources at 998 ps, without `mutants`; release 2.1 has the same sources | 5 | 1,095 s (coverage 1,030 s) |
| the speed grade's `mutants`, a sign-off run of its own | 5 | 1,130 s (1,127 s) |
| release 1.1's patched bench (`lock`, `design`, `bench`) | 3 | 1,130 s (1,005 s) |
| release 2.2's patched bench, and its new test failing on release 2.1's RTL | 3 | 1,130 s (1,016 s) |
| release 1.0's flow through scan stitching with the constraint, macro, supply, floorplan and scan checks, the scan shift simulation through all 16 chains, the four-state reset simulation (each with its fail demonstration), the early sign-off on the placed DEF in both modes and the equivalence proof of the placed netlist | 2 | 243 s |
| the same flow, checks, simulations, early sign-off and proof for the speed grade | 2 | 244 s |
| release 2.1's flow through scan stitching with the same checks, the spare groups' check with its fail demonstration, the shift simulation with every spare flop and with one spare's scan enable tied low (which must fail), reset, and the early sign-off | 2 | 248 s |

The mutant passes set the time. Each builds the bench once more, and the bench of
releases 1.1 to 2.2 takes 15 to 17 minutes of one compiler process, because with
the noise-clamp test its main initial process is one function in a C++ file of 180,000
lines. Release 2.2's test runs in a process of its own, so that this file does not grow:
called from the main process it made the file 238,009 lines long, and CI took 2,156 s
(design review row 26). Before `022e5e2` the grade's mutant build waited in one sign-off
run's core pool for its bench and coverage builds, and CI took 2,001 s (section
Continuous integration of the [release notes](doc/release_notes.rst)). CI has 60 s in
hand, and its floor is one bench build (1,162 s on `1022164`).

The stages run one by one with `make synth floorplan pdn scan_swap place_global
scan_stitch place_detail cts route_global route_detail eco gds`, each with a saved
database under `build/medora_trf/`. A stage is redone when the content of its inputs
changes. `THREADS` sets the thread count (4 by default).

The sign-off and the hand-off views are built outside CI:

    make signoff
    make views

`make signoff` builds release 1.0's final layout, the SRAM views without power data
that the power analysis reads and the hand-off views, and runs the whole sign-off in
both modes and then the project's own checks on that layout: floorplan, utilization and
Vt mix, skew and insertion delay, and the scan shift and reset simulations of the
routed netlist. It does the same for release 1.1 (`make eco`, into
`build/medora_trf_eco1/`), the speed grade (`make grade`, into `build/medora_trf_1002/`),
release 2.1 (`make spare-base`, into `build/medora_trf_spare/`) and release 2.2 (`make
eco2`, into `build/medora_trf_eco2/`). The five levels run in two lanes side by side on
seven threads each (`SIGNOFF_LANE_THREADS`), since a level's sign-off peaks at 15 GB or
more, and each verdict and own check is printed on a line of its own.

`make views` builds the GDS, the LEF abstract, the Liberty models at SS, TT and FF, the
SPEF, the netlists and the SDC into `build/medora_trf/views/`, and `make eco-views`,
`make grade-views`, `make spare-views` and `make eco2-views` those of the other releases.
`make views-signoff` adds the power-virus activity and the IR report of the last sign-off
([views/README.rst](views/README.rst)). `make grade-STAGE` and `make spare-STAGE` run a
stage or target in the speed grade's or release 2.1's folder (`make grade-liberty-check`,
`make spare-control-slack`, `make spare-check-spare-fails`). `make release` runs the
sign-off's release bars on the five builds.

Release 1.1's own make targets are `make eco-test-fails` (the new bench test failing on
release 1.0's RTL), `make eco-equivalence` (the ECO's final netlist against the patched
RTL) and `make eco-liberty-check` (its timing models against its flat block). Release
2.2's are `make eco2-test-fails`, `make eco2-equivalence` (with `make
eco2-equivalence-fails`) and `make eco2-liberty-check`.
The own checks beside the sign-off each have a target that shows them failing on a bad
input: `make liberty-check` compares the timing models with the flat block, `make
issue-slots` counts the scheduler's issue slots and the map banks' cycles by cause, `make
map-handover` drives back-to-back map writes, and `make recip-accuracy recip-rtl
recip-posterior` check the reciprocal exhaustively. `make integration-tables` and `make
integration-spares` renew the tables of the integration notes from a finished build.

The repository holds the RTL (`rtl/`, top `medora_trf`), the reference model and
testbench (`model/`, `tb/`), the constraints (`constraints/`), the flow scripts, settings
and own checks (`flow/`), ECO 1 and ECO 2 (`eco/`), the speed grade (`speed/`), its
spare-cell base (`spare/`), everything that names a tool (`tools/`), the sign-off
configurations, locked limits and pending list (`signoff/`), the documents (`doc/`), the
committed views (`views/`, with `views/release_1.1/`, `views/release_2.0/` and
`views/release_2.1/`) and the run table with a record of each run (`runs/`).
