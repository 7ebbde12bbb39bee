# ----------------------------------------------------------------------------
# mainmast_wsr_1g6.limits.toml    specification limits of the 1.6 GHz grade
# ----------------------------------------------------------------------------

# The 1.6 GHz speed grade of mainmast_wsr serves a read channel of 3.2 GS/s:
# the same function, outline, pins and cycle counts as the 1.5 GHz part,
# with the clock at half the sample rate. The port budgets are the SoC's
# driver, receiver and wire times, which the grade does not change, and the
# macro power keeps its energy per access. From release 1.4 the grade's
# logic power and cell area are held to the power recovery's targets.

kind  = "block"
kit   = "asap7"

# Planned size at twice the 80,000-cell estimate, as for the 1.5 GHz part
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# Every macro taken as accessed every cycle (the BIST case), an estimate:
# 3.5 mW at 1.5 GHz is 2.33 pJ an access, which is 3.73 mW at 1.6 GHz
macro_mw.fakeram_256x64 = 3.74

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
period_ns      = 0.625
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
# Throughput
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

# The grade keeps the 1.5 GHz part's 24 correlator lanes, which software
# reads in CAPABILITY
[[goal]]
figure = "bench_lanes"
min    = 24
max    = 24

# Memory BIST of all 36 macros within 40,000 cycles, for tester time
[[goal]]
figure = "bench_bist_cycles"
max    = 40000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The 1.5 GHz part's outline, die 290.20 x 151.47 um, so that the grade
# drops into the same place in the SoC
[[goal]]
figure = "die_area_um2"
max    = 43957

# ----------------------------------------------------------------------------
# Power and area
# ----------------------------------------------------------------------------

# Logic power of the sustained workload, the 36 macros' 36 x 3.74 mW taken
# off, at most 90% of the 16.25 mW of release 1.3's grade
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - 134.64"
max    = 14.62

# Cell area no larger than release 1.3's grade
[[goal]]
figure = "cell_area_um2"
max    = 12224
