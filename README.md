# Medora-TRF

Medora-TRF is the distortion-correcting track refitter of one TPC sector. It takes
seeds, clusters and configuration from the cluster finder on a 128-bit stream,
corrects every cluster for space-charge distortion by a trilinear lookup in a
2,048-node displacement map held in eight SRAM banks, refits each track with a
fixed-point Kalman filter on shared multiply lanes, and sends fitted tracks to the
track merger as 256-bit words. It is one flat ASAP7 block at 962 MHz with 12 SRAM
macros, a 4:1 strip that lies under one bump row.

![routed layout of release 1.0, sign-off 6](runs/img/routed.png)

The block is released in six parts. Release 1.0 is commit `f74d725`. Release 1.1
(commit `0b0a99f`) is release 1.0's routed layout with one functional ECO (`eco/`), in
which a negative value written to a variance or noise register stores zero. Release 2.0
(commit `6a2e64c`) is the 1002 MHz speed grade of release 1.1, with the same
function at 998 ps in release 1.0's die, core and pins and a layout of its own
(`speed/`). Release 2.1 is release 2.0 with 41 spare-cell groups in its base layers
(`spare/`), and release 2.2 (`eco/eco2.mk`) is a metal-only ECO on release 2.1, cut by
hand into five spare gates, that refuses a negative gate write. Release 3.0 (`lowpower/`)
is the next production base of the 1002 MHz part: release 2.2's function in its RTL, with
a clock gate for each track's state, in a layout of its own that draws 40.78 mW under the
power virus against 43.08 mW. Every release is built from a copy of its sources with
`eco/check_hold.patch` applied first, which holds the RTL's functional assertions off
across a scan shift until the reset and changes no netlist. Sign-off 12 built all six
from commit `2f8f642` and signed them off. What each release changed, its own targets and
its weak points are given in the [release notes](doc/release_notes.rst).

## Targets and results

Every column is from sign-off 12 (`make signoff` from a clean checkout of `2f8f642`,
`runs/signoff_12.rst`), unless a row names another run. It rebuilt releases 1.0 to 2.2
byte-identical with sign-off 11 and release 3.0 with its layout adopted at `cc5ef5a`, and
read the same figures as those runs; the rows of own measurements (ECO bounds, hand-off
views, throughput, 3.0's workload power) come from the runs of the release notes. Release
1.0's figures are in the release notes.

| target | specification | release 3.0 | release 2.2 | release 2.1 | release 2.0 | release 1.1 |
|---|---|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 962 MHz (1039 ps); releases 2.x and 3.0 1002 MHz (998 ps) | +31.7 ps (the `rst_n` bound) | +35.2 ps (the `rst_n` bound); the cut's worst path +71.5 ps (`unknown_count[4]`) | +35.2 ps (the `rst_n` bound) | +35.0 ps (the `rst_n` bound) | +30.0 ps |
| hold at FF, 8 ps uncertainty | met | +10.9 ps in both modes | +10.2 ps in both modes | +10.2 ps | +10.6 ps | +9.6 ps |
| port budgets, slew, capacitance, fanout | within limits | all pass in both modes | all pass in both modes | all pass | all pass | all pass |
| size | about 50,000 cells, LANES 4 to 8 | 57,861 (size check) | 57,444 (size check, buffers and ties aside; ceiling 150,000) | 58,766 | 58,766 | 57,894 |
| outline, fixed at RTL freeze | 4:1 at 53%, die 30,797.0 to 30,798.5 um2 | release 1.0's die, core, pins and M8 to M9 (0 changes); 55.66% routed, 0.01 over its own aim of 55.65% | release 2.1's cells, tree, pins and M8 to M9 (frozen with `base_layers`: 0 changes); 55.65% | release 1.0's die, core, pins and M8 to M9 (0 changes); 55.65% routed | the same; 55.38% | unchanged; 55.65% |
| spare cells (release 2.1 on) | groups within 25 um of every row point, at most 0.7% of the cells | release 2.1's 41 groups (floorplan check passes) | 41 groups, 5 spares taken | 41 groups of 12 cells, 55.0 um2 (0.59%), farthest row point 22.9 um | none | none |
| SLVT share | at most 35% of cells | 11.2% | 9.7% (own check) | 9.7% | 11.8% | 10.3% |
| clock skew and insertion delay (own check) | skew at most 80 ps | 62.8 ps, 369.8 ps mean at SS | 59.0 ps, 355.5 ps mean at SS | 59.0 ps, 355.4 ps | 52.5 ps, 361.6 ps | 43.3 ps, 362.9 ps |
| throughput | one cluster every 8 cycles (four lanes) | 8 | 8 cycles per cluster (125 M clusters/s) | 8 | 8 | 8 (120 M clusters/s) |
| power at the virus's window, TT | recorded; release 3.0 at most 41.5 mW | 40.78 mW (23.26 mW SRAMs); workload's cells 12.9% below release 2.2's | 43.08 mW, of which 23.26 mW SRAMs | 43.08 mW | 42.87 mW | 41.65 mW |
| static IR drop, worst bump phase, virus power | 2.4% (3% at 1.25 times) | 1.25% VDD, 1.06% VSS | 1.53% VDD, 1.31% VSS | 1.53%, 1.31% | 1.52%, 1.30% | 1.52%, 1.29% |
| signals on M1 to M7, power on M8 and M9 | as stated | the same | M2 to M7 signals, M8 and M9 as release 1.0's | the same | the same | the same |
| DRC, LVS, routing | clean | pass | pass | pass | pass | pass |
| scan shift and reset (own checks) | every chain shifts; no control output unknown after reset | 16 of 16 chains with the 41 spare flops; no unknown output | 16 of 16 chains with the 41 spare flops; no unknown output | the same | 16 of 16; no unknown output | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 100% and 100% | 99.8% and 99.3%; 100% and 100% | the same | the same | the same |
| equivalence | final netlist equal to the RTL | equiv and rtl pass; `make lp-equivalence` | sign-off's equiv and rtl pass; the equivalence checker in three steps (`make eco2-equivalence`) | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass; `make eco-equivalence` |
| ECO bounds (own goals) | from the patch, before the run | not applicable | 0 cells added, removed, moved, resized; 14 nets rerouted (at most 42) | not applicable | not applicable | 119 added (at most 298), 2 removed (at most 2), 0 moved, 398 nets (at most 744) |
| hand-off views | LEF, Liberty at SS, TT and FF equal to the ones rebuilt | rebuilt check passes; LEF byte-identical with release 1.0's; models within 2.36 ps (`make lp-liberty-check`) | rebuilt check passes; LEF byte-identical with release 1.0's; models within 1.98 ps (`make eco2-liberty-check`) | the same (`make spare-liberty-check`) | the same (`make grade-liberty-check`) | within 1.62 ps |

The block is flat, so the sign-off times its one level with extracted parasitics in
both modes, and no hierarchical timing applies.

## Status

Releases 1.0 to 3.0 are signed off. Sign-off 12 (`make signoff SIGNOFF_ARGS=--record`
from a clean checkout of `2f8f642` with an empty build folder, `runs/signoff_12.rst`)
gave SIGNOFF PASS for all six releases in one run, and the project's floorplan, clock,
scan shift and reset checks passed on the six layouts. Its sources carry the check hold
patch in every level; synthesis is byte-identical with and without it, and every final
DEF equals sign-off 11's, or for release 3.0 the layout adopted at `cc5ef5a`.
Release 3.0's release bars pass on the same build (`signoff run
signoff/medora_trf_lp.toml --release`, the command of `make release-3.0`). The bars of
releases 1.0 to 2.2 were last run before the check hold patch, on the layouts that
sign-off 12 rebuilt byte-identical. `signoff/pending` is empty. Open:

- Release 3.0's cell area, 9,169.9 um2, is 2.1 um2 over release 2.1's, and its routed
  utilization 55.66% is 0.01 points over its own aim of 55.65%.
- Release 2.1's routed utilization, 55.65%, is 0.05 points over its own aim of 55.6%
  (within the floorplan check's 53% plus or minus 3).
- Release 2.2's cut is written for release 2.1's netlist; a later base needs its cut
  written again (release notes).
- CI ends about 108 s inside its 20-minute aim on a machine with 15 cores, a margin that
  rests on the machine's speed. In one of eight runs the sign-off command's mutant pass
  could not start a bench run (`Text file busy`), and CI failed (run record "CI time").

The figures of this README come from the runs and commits named in the table and in the
CI section below.

## Building

Required tools:

- the installed sign-off command `signoff`, which alone signs off
- synthesis, the router, the simulator and the equivalence checker, whose names,
  versions and steps are listed in [tools/README.rst](tools/README.rst)
- OpenROAD, Yosys, Verilator and KLayout
- the ASAP7 kit, read from `$FLOW_HOME/platforms/asap7`

The test command, run by CI on every landing, is `make ci`, and CI aims at 20 minutes.
`make ci` writes the patched copies of the sources that the releases build, and then runs
its parts side by side, each on its own share of the cores (`CI_SHARES`). The sign-off
parts set the time. Each builds the bench once, and the build ends in one compiler
process, because the bench's main initial process is one function in a C++ file of about
180,000 lines for releases 1.1 to 3.0. Release 3.0's bench file alone took 832 s to
compile (run record "CI time"). Eleven such builds run side by side, and the flows run
at the lowest priority (`CI_FLOW_NICE`) on the cores that the builds leave. The tests of
release 2.2 and of the check hold run in processes of their own, so that this file does
not grow. On a clean
checkout of `3a0bf1d`, `make ci` passed in 1,092 s (18.2 minutes) from its start to its
end, within the 20-minute aim, on an otherwise quiet machine with 15 cores (run H of the
run record "CI time"):

| step | threads | ended by |
|---|---|---|
| the patched copies of the sources of releases 1.0, 1.1, 2.0, 2.2 and 3.0 (release 2.1 has release 2.0's) | 1 | 2 s |
| the sign-off command on release 1.0's patched sources (`lock`, `design`, `bench`, `coverage`) | 6 | 467 s |
| release 1.0's `mutants`, a sign-off run of its own | 5 | 569 s |
| the same on the speed grade's patched sources at 998 ps (`lock`, `design`, `bench`, `coverage`) | 5 | 956 s |
| the speed grade's `mutants` | 5 | 1,066 s |
| release 1.1's patched bench (`lock`, `design`, `bench`) | 3 | 947 s |
| release 2.2's patched bench, and its new test failing on release 2.1's RTL | 3 | 954 s (the failing test by 1,068 s) |
| release 3.0's sources (`lock`, `design`, `bench`, `coverage`) | 5 | 980 s |
| release 3.0's `mutants` | 5 | 1,089 s |
| release 1.0's floorplan, which the other flows keep | 2 | 14 s |
| release 1.0's copy with the check hold patch synthesized and compared with the flow's netlist byte for byte (`make check-hold-synth`), and the patch's test run on the RTL without the hold, which must fail (`make check-hold-fails`); then release 1.0's flow through scan stitching with the constraint, macro, supply, floorplan and scan checks, the scan shift simulation through all 16 chains, the four-state reset simulation (each with its fail demonstration), the early sign-off on the placed DEF in both modes and the equivalence proof of the placed netlist | 2 | 572 s |
| the same flow, checks, simulations, early sign-off and proof for the speed grade | 2 | 572 s |
| release 2.1's flow through scan stitching with the same checks, the spare groups' check with its fail demonstration, the shift simulation with every spare flop and with one spare's scan enable tied low (which must fail), reset, and the early sign-off | 2 | 572 s |
| release 3.0's flow through scan stitching with the floorplan, spare and scan checks and their fail demonstrations, the shift and reset simulations, the early sign-off and the equivalence proof of the placed netlist with the spare flops tied low | 2 | 604 s |

The mutant passes of releases 2.0 and 3.0 end last. Their builds start after a larger
Verilator run on the mutated RTL, and about 100 s of mutant runs follow the build. The
large compiles of releases 1.1 to 3.0 took 853 to 931 s in that run, so the margin of
108 s to the aim rests on the machine's speed. In one run of eight in that record, release
1.0's mutant pass failed because the sign-off command could not start a bench run (`Text
file busy`); the same checkout passed when run again.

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
release 2.1 (`make spare-base`, into `build/medora_trf_spare/`), release 2.2 (`make
eco2`, into `build/medora_trf_eco2/`) and release 3.0 (`make lp`, into
`build/medora_trf_lp/`). The six levels run in two lanes side by side on
seven threads each (`SIGNOFF_LANE_THREADS`), since a level's sign-off peaks at 15 GB or
more, and each verdict and own check is printed on a line of its own.

`make views` builds the GDS, the LEF abstract, the Liberty models at SS, TT and FF, the
SPEF, the netlists and the SDC into `build/medora_trf/views/`, and `make eco-views`,
`make grade-views`, `make spare-views`, `make eco2-views` and `make lp-views` those of the other releases.
`make views-signoff` adds the power-virus activity and the IR report of the last sign-off
([views/README.rst](views/README.rst)). `make grade-STAGE` and `make spare-STAGE` run a
stage or target in the speed grade's or release 2.1's folder (`make grade-liberty-check`,
`make spare-control-slack`, `make spare-check-spare-fails`). `make release` runs the
sign-off's release bars on the six builds.

`make check-hold-synth` shows that release 1.0's copy of the sources with the check hold
patch synthesizes to the flow's netlist byte for byte, and `make check-hold-fails` that the
patch's bench test fails on the RTL without the hold. Release 1.1's own make targets are `make eco-test-fails` (the new bench test failing on
release 1.0's RTL), `make eco-equivalence` (the ECO's final netlist against the patched
RTL) and `make eco-liberty-check` (its timing models against its flat block). Release
2.2's are `make eco2-test-fails`, `make eco2-equivalence` (with `make
eco2-equivalence-fails`) and `make eco2-liberty-check`. Release 3.0's are `make
lp-equivalence`, `make lp-liberty-check`, `make lp-gate-slack` (with `make
lp-gate-slack-fails`), `make lp-workload-power` and `make lp-measure`; `make
register-groups` (with `make register-groups-fails`), `make power-groups` (with `make
power-groups-fails`), `make clock-tree-report` and `make hold-cell-report` measure a
level's power, as the run record of release 2.2's power shows.
The own checks beside the sign-off each have a target that shows them failing on a bad
input: `make liberty-check` compares the timing models with the flat block, `make
issue-slots` counts the scheduler's issue slots and the map banks' cycles by cause, `make
map-handover` drives back-to-back map writes, and `make recip-accuracy recip-rtl
recip-posterior` check the reciprocal exhaustively. `make integration-tables` and `make
integration-spares` renew the tables of the integration notes from a finished build.

The repository holds the RTL (`rtl/`, top `medora_trf`), the reference model and
testbench (`model/`, `tb/`), the constraints (`constraints/`), the flow scripts, settings
and own checks (`flow/`), ECO 1, ECO 2 and the check hold patch (`eco/`), the speed grade (`speed/`), its
spare-cell base (`spare/`), the low-power base (`lowpower/`), everything that names a tool (`tools/`), the sign-off
configurations, locked limits and pending list (`signoff/`), the documents (`doc/`), the
committed views (`views/`, with `views/release_1.1/`, `views/release_2.0/`,
`views/release_2.1/`, `views/release_2.2/` and `views/release_3.0/`) and the run table with a record of each run (`runs/`).
