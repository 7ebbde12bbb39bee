# ----------------------------------------------------------------------------
# mainmast_wsr.limits.toml    specification limits of mainmast_wsr
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 80,000-cell estimate, because synthesis settings
# alone move the count by half. The planned size is set through LANES.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# Every macro taken as accessed every cycle (the BIST case), an estimate
macro_mw.fakeram_256x64 = 3.5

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

# Correlator lanes within the range that the architects accept
[[goal]]
figure = "bench_lanes"
min    = 8
max    = 24

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: die 290.20 x 151.47 um (Specification and Plan,
# section 10.2)
[[goal]]
figure = "die_area_um2"
max    = 43957
