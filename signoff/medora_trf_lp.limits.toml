# Medora-TRF low-power base at 1002 MHz: the specification's sign-off limits
# for the flat block at 25 times the 40.08 MHz bunch-crossing clock, in the
# outline and pin frame of the 962 MHz block, with a bound on the power drawn
# under the power virus. Corners are ASAP7's default SS (0.63 V, 100 C), TT and
# FF; OCV is the default 5% derate, and 10% on macros that have only a typical
# view.

kind = "block"
kit = "asap7"

# Planned size for the size check, which allows 1.5 times it: twice the
# planned 50,000 cells, because synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% per rail at 1.25 times the power-virus power. Static drop is linear in
# current, so the bar at the virus's own power is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power at one access a cycle, per instance: the specified energy per
# access (1.5, 2.0 and 3.0 mW at 962 MHz) at 1002 MHz.
macro_mw.fakeram7_256x32 = 1.5624
macro_mw.fakeram_256x64 = 2.0832
macro_mw.fakeram7_64x256 = 3.1247

# Main clock: 1002 MHz (25 times the 40.08 MHz bunch-crossing clock).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Cluster stream from the cluster finder (north edge). The neighbours' delays
# are absolute, so the budgets stay those of the 962 MHz block.
[[timing.port]]
name = "cluster_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Track stream to the track merger (south edge).
[[timing.port]]
name = "track_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan data ports (west end), timed against scan_clk in shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port: clocks, reset and test controls.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput with four lanes: one cluster every eight cycles (125 M clusters/s
# at 1002 MHz) in the sustained workload (the bench prints
# 'FIGURE cycles_per_cluster N').
[[goal]]
figure = "bench_cycles_per_cluster"
max = 8.0

# The 962 MHz block's outline: a 4:1 core of 345.6 x 86.4 um in a die of
# 347.76 x 88.56 um, so that the speed grade drops into the same slot.
[[goal]]
figure = "die_area_um2"
min = 30797.0
max = 30798.5

# Power under the power virus's window at TT, SRAMs at their specified power
# included: at most 41.5 mW, against 43.08 mW for the same function and clock
# in the spare-cell base. The SRAMs' 23.26 mW is fixed, so the cells must draw
# 1.58 mW less, 8% of their 19.82 mW.
[[goal]]
figure = "power_mw"
max = 41.5
