# ----------------------------------------------------------------------------
# mainmast_wsr_square.limits.toml    limits of the square-outline derivative
# ----------------------------------------------------------------------------

# The square derivative of mainmast_wsr fits the SoC's second floorplan, which
# gives each instance a square slot beside its read channel. It keeps the
# 1.5 GHz part's function, ports, pin edges, clock, port budgets, macros and
# test requirements, and the die area that the 62% starting utilization gave
# the 2:1 part. The square itself (width and height within 1% of each other)
# is held by the project's floorplan check, since no figure of the sign-off
# gives the die's sides.

kind  = "block"
kit   = "asap7"

# Planned size at twice the 80,000-cell estimate, as for the 2:1 part
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# Every macro taken as accessed every cycle (the BIST case), an estimate
macro_mw.fakeram_256x64 = 3.5

# Power of the functional mode, over the whole sustained workload
mode = "func"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# North edge in scan shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "bist_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# West stream from the read-channel detector
[[timing.port]]
name      = "w_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.270]

# East port to the LDPC decoder
[[timing.port]]
name      = "e_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Every other synchronous port, and drivers and loads for all
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Throughput and test time
# ----------------------------------------------------------------------------

# Scan of 36,864/W cycles, plus at most 64 cycles from a sector's end mark
# to the first beat of its readout
[[goal]]
figure = "scan_lag_rate"
value  = "(bench_scan_cycles - 64) * bench_lanes"
max    = 36864

# One sector of soft values in 1,152 consecutive beats
[[goal]]
figure = "bench_readout_cycles"
max    = 1152

# The 2:1 part's 24 correlator lanes, which software reads in CAPABILITY
[[goal]]
figure = "bench_lanes"
min    = 24
max    = 24

# Memory BIST of all 36 macros within 40,000 cycles, for tester time
[[goal]]
figure = "bench_bist_cycles"
max    = 40000

# ----------------------------------------------------------------------------
# Outline and power
# ----------------------------------------------------------------------------

# The 2:1 part's die area, 290.20 x 151.47 um, in a square
[[goal]]
figure = "die_area_um2"
max    = 43957

# The SoC's power budget for an instance is the 2:1 part's: logic power of
# the sustained workload, the 36 macros' 36 x 3.5 mW taken off, no more than
# the 15.00 mW of release 1.2 (140.997 mW in all)
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - 126.0"
max    = 15.0
