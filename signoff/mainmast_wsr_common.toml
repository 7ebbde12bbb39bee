# ----------------------------------------------------------------------------
# mainmast_wsr_common.toml    sign-off settings shared by base and revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The 1.6 GHz grade reads its own mode files, whose names end in _1g6.
[[mode]]
name = "func"
sdc  = ["constraints/func$sdc_suffix.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist$sdc_suffix.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift$sdc_suffix.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------

# The kit's model ORs write data into the old word; the project's own model
# writes whole words.
#
# The kit's Liberty gives each macro about 4.2 mW of placeholder clock and
# leakage power at 1.5 GHz, on top of which the specification's 3.5 mW is
# added. scripts/macro_power_view writes the view without that power (timing
# unchanged), so that each macro counts the specification's 3.5 mW once.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib   = { slow = "build/macro/fakeram_256x64.lib", typical = "build/macro/fakeram_256x64.lib", fast = "build/macro/fakeram_256x64.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The SoC's bumps land on the block's M9 straps, which repeat every 21.6 um
# for each supply (the offsets and pitch of flow/pdn.tcl): one bump on every
# strap in each of two rows, a quarter of the height in from the north and
# south edges. A bump's pad covers about 16 um of its strap, so five points
# along the strap, 4 um apart, stand for each bump.
[power]
sources.VDD = [
  ["M9", 15.88, 28.72], ["M9", 15.88, 32.72], ["M9", 15.88, 36.72], ["M9", 15.88, 40.72],
  ["M9", 15.88, 44.72], ["M9", 15.88, 102.16], ["M9", 15.88, 106.16], ["M9", 15.88, 110.16],
  ["M9", 15.88, 114.16], ["M9", 15.88, 118.16], ["M9", 37.48, 28.72], ["M9", 37.48, 32.72],
  ["M9", 37.48, 36.72], ["M9", 37.48, 40.72], ["M9", 37.48, 44.72], ["M9", 37.48, 102.16],
  ["M9", 37.48, 106.16], ["M9", 37.48, 110.16], ["M9", 37.48, 114.16], ["M9", 37.48, 118.16],
  ["M9", 59.08, 28.72], ["M9", 59.08, 32.72], ["M9", 59.08, 36.72], ["M9", 59.08, 40.72],
  ["M9", 59.08, 44.72], ["M9", 59.08, 102.16], ["M9", 59.08, 106.16], ["M9", 59.08, 110.16],
  ["M9", 59.08, 114.16], ["M9", 59.08, 118.16], ["M9", 80.68, 28.72], ["M9", 80.68, 32.72],
  ["M9", 80.68, 36.72], ["M9", 80.68, 40.72], ["M9", 80.68, 44.72], ["M9", 80.68, 102.16],
  ["M9", 80.68, 106.16], ["M9", 80.68, 110.16], ["M9", 80.68, 114.16], ["M9", 80.68, 118.16],
  ["M9", 102.28, 28.72], ["M9", 102.28, 32.72], ["M9", 102.28, 36.72], ["M9", 102.28, 40.72],
  ["M9", 102.28, 44.72], ["M9", 102.28, 102.16], ["M9", 102.28, 106.16], ["M9", 102.28, 110.16],
  ["M9", 102.28, 114.16], ["M9", 102.28, 118.16], ["M9", 123.88, 28.72], ["M9", 123.88, 32.72],
  ["M9", 123.88, 36.72], ["M9", 123.88, 40.72], ["M9", 123.88, 44.72], ["M9", 123.88, 102.16],
  ["M9", 123.88, 106.16], ["M9", 123.88, 110.16], ["M9", 123.88, 114.16], ["M9", 123.88, 118.16],
  ["M9", 145.48, 28.72], ["M9", 145.48, 32.72], ["M9", 145.48, 36.72], ["M9", 145.48, 40.72],
  ["M9", 145.48, 44.72], ["M9", 145.48, 102.16], ["M9", 145.48, 106.16], ["M9", 145.48, 110.16],
  ["M9", 145.48, 114.16], ["M9", 145.48, 118.16], ["M9", 167.08, 28.72], ["M9", 167.08, 32.72],
  ["M9", 167.08, 36.72], ["M9", 167.08, 40.72], ["M9", 167.08, 44.72], ["M9", 167.08, 102.16],
  ["M9", 167.08, 106.16], ["M9", 167.08, 110.16], ["M9", 167.08, 114.16], ["M9", 167.08, 118.16],
  ["M9", 188.68, 28.72], ["M9", 188.68, 32.72], ["M9", 188.68, 36.72], ["M9", 188.68, 40.72],
  ["M9", 188.68, 44.72], ["M9", 188.68, 102.16], ["M9", 188.68, 106.16], ["M9", 188.68, 110.16],
  ["M9", 188.68, 114.16], ["M9", 188.68, 118.16], ["M9", 210.28, 28.72], ["M9", 210.28, 32.72],
  ["M9", 210.28, 36.72], ["M9", 210.28, 40.72], ["M9", 210.28, 44.72], ["M9", 210.28, 102.16],
  ["M9", 210.28, 106.16], ["M9", 210.28, 110.16], ["M9", 210.28, 114.16], ["M9", 210.28, 118.16],
  ["M9", 231.88, 28.72], ["M9", 231.88, 32.72], ["M9", 231.88, 36.72], ["M9", 231.88, 40.72],
  ["M9", 231.88, 44.72], ["M9", 231.88, 102.16], ["M9", 231.88, 106.16], ["M9", 231.88, 110.16],
  ["M9", 231.88, 114.16], ["M9", 231.88, 118.16], ["M9", 253.48, 28.72], ["M9", 253.48, 32.72],
  ["M9", 253.48, 36.72], ["M9", 253.48, 40.72], ["M9", 253.48, 44.72], ["M9", 253.48, 102.16],
  ["M9", 253.48, 106.16], ["M9", 253.48, 110.16], ["M9", 253.48, 114.16], ["M9", 253.48, 118.16],
  ["M9", 275.08, 28.72], ["M9", 275.08, 32.72], ["M9", 275.08, 36.72], ["M9", 275.08, 40.72],
  ["M9", 275.08, 44.72], ["M9", 275.08, 102.16], ["M9", 275.08, 106.16], ["M9", 275.08, 110.16],
  ["M9", 275.08, 114.16], ["M9", 275.08, 118.16],
]
sources.VSS = [
  ["M9", 5.08, 28.72], ["M9", 5.08, 32.72], ["M9", 5.08, 36.72], ["M9", 5.08, 40.72],
  ["M9", 5.08, 44.72], ["M9", 5.08, 102.16], ["M9", 5.08, 106.16], ["M9", 5.08, 110.16],
  ["M9", 5.08, 114.16], ["M9", 5.08, 118.16], ["M9", 26.68, 28.72], ["M9", 26.68, 32.72],
  ["M9", 26.68, 36.72], ["M9", 26.68, 40.72], ["M9", 26.68, 44.72], ["M9", 26.68, 102.16],
  ["M9", 26.68, 106.16], ["M9", 26.68, 110.16], ["M9", 26.68, 114.16], ["M9", 26.68, 118.16],
  ["M9", 48.28, 28.72], ["M9", 48.28, 32.72], ["M9", 48.28, 36.72], ["M9", 48.28, 40.72],
  ["M9", 48.28, 44.72], ["M9", 48.28, 102.16], ["M9", 48.28, 106.16], ["M9", 48.28, 110.16],
  ["M9", 48.28, 114.16], ["M9", 48.28, 118.16], ["M9", 69.88, 28.72], ["M9", 69.88, 32.72],
  ["M9", 69.88, 36.72], ["M9", 69.88, 40.72], ["M9", 69.88, 44.72], ["M9", 69.88, 102.16],
  ["M9", 69.88, 106.16], ["M9", 69.88, 110.16], ["M9", 69.88, 114.16], ["M9", 69.88, 118.16],
  ["M9", 91.48, 28.72], ["M9", 91.48, 32.72], ["M9", 91.48, 36.72], ["M9", 91.48, 40.72],
  ["M9", 91.48, 44.72], ["M9", 91.48, 102.16], ["M9", 91.48, 106.16], ["M9", 91.48, 110.16],
  ["M9", 91.48, 114.16], ["M9", 91.48, 118.16], ["M9", 113.08, 28.72], ["M9", 113.08, 32.72],
  ["M9", 113.08, 36.72], ["M9", 113.08, 40.72], ["M9", 113.08, 44.72], ["M9", 113.08, 102.16],
  ["M9", 113.08, 106.16], ["M9", 113.08, 110.16], ["M9", 113.08, 114.16], ["M9", 113.08, 118.16],
  ["M9", 134.68, 28.72], ["M9", 134.68, 32.72], ["M9", 134.68, 36.72], ["M9", 134.68, 40.72],
  ["M9", 134.68, 44.72], ["M9", 134.68, 102.16], ["M9", 134.68, 106.16], ["M9", 134.68, 110.16],
  ["M9", 134.68, 114.16], ["M9", 134.68, 118.16], ["M9", 156.28, 28.72], ["M9", 156.28, 32.72],
  ["M9", 156.28, 36.72], ["M9", 156.28, 40.72], ["M9", 156.28, 44.72], ["M9", 156.28, 102.16],
  ["M9", 156.28, 106.16], ["M9", 156.28, 110.16], ["M9", 156.28, 114.16], ["M9", 156.28, 118.16],
  ["M9", 177.88, 28.72], ["M9", 177.88, 32.72], ["M9", 177.88, 36.72], ["M9", 177.88, 40.72],
  ["M9", 177.88, 44.72], ["M9", 177.88, 102.16], ["M9", 177.88, 106.16], ["M9", 177.88, 110.16],
  ["M9", 177.88, 114.16], ["M9", 177.88, 118.16], ["M9", 199.48, 28.72], ["M9", 199.48, 32.72],
  ["M9", 199.48, 36.72], ["M9", 199.48, 40.72], ["M9", 199.48, 44.72], ["M9", 199.48, 102.16],
  ["M9", 199.48, 106.16], ["M9", 199.48, 110.16], ["M9", 199.48, 114.16], ["M9", 199.48, 118.16],
  ["M9", 221.08, 28.72], ["M9", 221.08, 32.72], ["M9", 221.08, 36.72], ["M9", 221.08, 40.72],
  ["M9", 221.08, 44.72], ["M9", 221.08, 102.16], ["M9", 221.08, 106.16], ["M9", 221.08, 110.16],
  ["M9", 221.08, 114.16], ["M9", 221.08, 118.16], ["M9", 242.68, 28.72], ["M9", 242.68, 32.72],
  ["M9", 242.68, 36.72], ["M9", 242.68, 40.72], ["M9", 242.68, 44.72], ["M9", 242.68, 102.16],
  ["M9", 242.68, 106.16], ["M9", 242.68, 110.16], ["M9", 242.68, 114.16], ["M9", 242.68, 118.16],
  ["M9", 264.28, 28.72], ["M9", 264.28, 32.72], ["M9", 264.28, 36.72], ["M9", 264.28, 40.72],
  ["M9", 264.28, 44.72], ["M9", 264.28, 102.16], ["M9", 264.28, 106.16], ["M9", 264.28, 110.16],
  ["M9", 264.28, 114.16], ["M9", 264.28, 118.16], ["M9", 285.88, 28.72], ["M9", 285.88, 32.72],
  ["M9", 285.88, 36.72], ["M9", 285.88, 40.72], ["M9", 285.88, 44.72], ["M9", 285.88, 102.16],
  ["M9", 285.88, 106.16], ["M9", 285.88, 110.16], ["M9", 285.88, 114.16], ["M9", 285.88, 118.16],
]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the macro's simulation model, whose X reads and plusarg fault injection are its function"

# ----------------------------------------------------------------------------
# Own goals
# ----------------------------------------------------------------------------

# Memory BIST on all 36 macros within the tester's 40,000 cycles, as the bist
# run measures it from bist_start to bist_done
[[goal]]
figure = "bench_bist_cycles"
max    = 40000
