# ----------------------------------------------------------------------------
# mainmast_wsr_square.toml    sign-off configuration of the square derivative
# ----------------------------------------------------------------------------

include = "signoff/mainmast_wsr_square.limits.toml"
name    = "mainmast_wsr_square"
design  = "design_square.json"

# The square derivative is a base-layer build of revision 1's patched
# sources with the register bank gates, at 1.5 GHz, in a flow variant of
# its own.
[vars]
build = "build/flow"

[files]
synth = "$build/synth_square/mainmast_wsr.v"
def   = "$build/layout/results/asap7/mainmast_wsr/square/6_final.def"
gds   = "$build/layout/results/asap7/mainmast_wsr/square/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The 1.5 GHz part's mode files
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------

# The macro's view without the kit's placeholder power, so that each macro
# counts the specification's 3.5 mW once (scripts/macro_power_view)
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
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the macro's simulation model, whose X reads and plusarg fault injection are its function"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The SoC's bumps land on the M9 straps, which repeat every 21.6 um for each
# supply, in three rows 73.44 um apart and centred on the die, one bump on
# every strap of each supply in each row.
[power]
# Written by scripts/bump_sources from 2_floorplan.def: bump rows at 31.19, 104.62, 178.06 um
sources.VDD = [
  ["M9", 15.88, 23.19], ["M9", 15.88, 27.19], ["M9", 15.88, 31.19], ["M9", 15.88, 35.19], ["M9", 15.88, 39.19],
  ["M9", 15.88, 96.62], ["M9", 15.88, 100.62], ["M9", 15.88, 104.62], ["M9", 15.88, 108.62], ["M9", 15.88, 112.62],
  ["M9", 15.88, 170.06], ["M9", 15.88, 174.06], ["M9", 15.88, 178.06], ["M9", 15.88, 182.06], ["M9", 15.88, 186.06],
  ["M9", 37.48, 23.19], ["M9", 37.48, 27.19], ["M9", 37.48, 31.19], ["M9", 37.48, 35.19], ["M9", 37.48, 39.19],
  ["M9", 37.48, 96.62], ["M9", 37.48, 100.62], ["M9", 37.48, 104.62], ["M9", 37.48, 108.62], ["M9", 37.48, 112.62],
  ["M9", 37.48, 170.06], ["M9", 37.48, 174.06], ["M9", 37.48, 178.06], ["M9", 37.48, 182.06], ["M9", 37.48, 186.06],
  ["M9", 59.08, 23.19], ["M9", 59.08, 27.19], ["M9", 59.08, 31.19], ["M9", 59.08, 35.19], ["M9", 59.08, 39.19],
  ["M9", 59.08, 96.62], ["M9", 59.08, 100.62], ["M9", 59.08, 104.62], ["M9", 59.08, 108.62], ["M9", 59.08, 112.62],
  ["M9", 59.08, 170.06], ["M9", 59.08, 174.06], ["M9", 59.08, 178.06], ["M9", 59.08, 182.06], ["M9", 59.08, 186.06],
  ["M9", 80.68, 23.19], ["M9", 80.68, 27.19], ["M9", 80.68, 31.19], ["M9", 80.68, 35.19], ["M9", 80.68, 39.19],
  ["M9", 80.68, 96.62], ["M9", 80.68, 100.62], ["M9", 80.68, 104.62], ["M9", 80.68, 108.62], ["M9", 80.68, 112.62],
  ["M9", 80.68, 170.06], ["M9", 80.68, 174.06], ["M9", 80.68, 178.06], ["M9", 80.68, 182.06], ["M9", 80.68, 186.06],
  ["M9", 102.28, 23.19], ["M9", 102.28, 27.19], ["M9", 102.28, 31.19], ["M9", 102.28, 35.19], ["M9", 102.28, 39.19],
  ["M9", 102.28, 96.62], ["M9", 102.28, 100.62], ["M9", 102.28, 104.62], ["M9", 102.28, 108.62], ["M9", 102.28, 112.62],
  ["M9", 102.28, 170.06], ["M9", 102.28, 174.06], ["M9", 102.28, 178.06], ["M9", 102.28, 182.06], ["M9", 102.28, 186.06],
  ["M9", 123.88, 23.19], ["M9", 123.88, 27.19], ["M9", 123.88, 31.19], ["M9", 123.88, 35.19], ["M9", 123.88, 39.19],
  ["M9", 123.88, 96.62], ["M9", 123.88, 100.62], ["M9", 123.88, 104.62], ["M9", 123.88, 108.62], ["M9", 123.88, 112.62],
  ["M9", 123.88, 170.06], ["M9", 123.88, 174.06], ["M9", 123.88, 178.06], ["M9", 123.88, 182.06], ["M9", 123.88, 186.06],
  ["M9", 145.48, 23.19], ["M9", 145.48, 27.19], ["M9", 145.48, 31.19], ["M9", 145.48, 35.19], ["M9", 145.48, 39.19],
  ["M9", 145.48, 96.62], ["M9", 145.48, 100.62], ["M9", 145.48, 104.62], ["M9", 145.48, 108.62], ["M9", 145.48, 112.62],
  ["M9", 145.48, 170.06], ["M9", 145.48, 174.06], ["M9", 145.48, 178.06], ["M9", 145.48, 182.06], ["M9", 145.48, 186.06],
  ["M9", 167.08, 23.19], ["M9", 167.08, 27.19], ["M9", 167.08, 31.19], ["M9", 167.08, 35.19], ["M9", 167.08, 39.19],
  ["M9", 167.08, 96.62], ["M9", 167.08, 100.62], ["M9", 167.08, 104.62], ["M9", 167.08, 108.62], ["M9", 167.08, 112.62],
  ["M9", 167.08, 170.06], ["M9", 167.08, 174.06], ["M9", 167.08, 178.06], ["M9", 167.08, 182.06], ["M9", 167.08, 186.06],
  ["M9", 188.68, 23.19], ["M9", 188.68, 27.19], ["M9", 188.68, 31.19], ["M9", 188.68, 35.19], ["M9", 188.68, 39.19],
  ["M9", 188.68, 96.62], ["M9", 188.68, 100.62], ["M9", 188.68, 104.62], ["M9", 188.68, 108.62], ["M9", 188.68, 112.62],
  ["M9", 188.68, 170.06], ["M9", 188.68, 174.06], ["M9", 188.68, 178.06], ["M9", 188.68, 182.06], ["M9", 188.68, 186.06],
]
sources.VSS = [
  ["M9", 5.08, 23.19], ["M9", 5.08, 27.19], ["M9", 5.08, 31.19], ["M9", 5.08, 35.19], ["M9", 5.08, 39.19],
  ["M9", 5.08, 96.62], ["M9", 5.08, 100.62], ["M9", 5.08, 104.62], ["M9", 5.08, 108.62], ["M9", 5.08, 112.62],
  ["M9", 5.08, 170.06], ["M9", 5.08, 174.06], ["M9", 5.08, 178.06], ["M9", 5.08, 182.06], ["M9", 5.08, 186.06],
  ["M9", 26.68, 23.19], ["M9", 26.68, 27.19], ["M9", 26.68, 31.19], ["M9", 26.68, 35.19], ["M9", 26.68, 39.19],
  ["M9", 26.68, 96.62], ["M9", 26.68, 100.62], ["M9", 26.68, 104.62], ["M9", 26.68, 108.62], ["M9", 26.68, 112.62],
  ["M9", 26.68, 170.06], ["M9", 26.68, 174.06], ["M9", 26.68, 178.06], ["M9", 26.68, 182.06], ["M9", 26.68, 186.06],
  ["M9", 48.28, 23.19], ["M9", 48.28, 27.19], ["M9", 48.28, 31.19], ["M9", 48.28, 35.19], ["M9", 48.28, 39.19],
  ["M9", 48.28, 96.62], ["M9", 48.28, 100.62], ["M9", 48.28, 104.62], ["M9", 48.28, 108.62], ["M9", 48.28, 112.62],
  ["M9", 48.28, 170.06], ["M9", 48.28, 174.06], ["M9", 48.28, 178.06], ["M9", 48.28, 182.06], ["M9", 48.28, 186.06],
  ["M9", 69.88, 23.19], ["M9", 69.88, 27.19], ["M9", 69.88, 31.19], ["M9", 69.88, 35.19], ["M9", 69.88, 39.19],
  ["M9", 69.88, 96.62], ["M9", 69.88, 100.62], ["M9", 69.88, 104.62], ["M9", 69.88, 108.62], ["M9", 69.88, 112.62],
  ["M9", 69.88, 170.06], ["M9", 69.88, 174.06], ["M9", 69.88, 178.06], ["M9", 69.88, 182.06], ["M9", 69.88, 186.06],
  ["M9", 91.48, 23.19], ["M9", 91.48, 27.19], ["M9", 91.48, 31.19], ["M9", 91.48, 35.19], ["M9", 91.48, 39.19],
  ["M9", 91.48, 96.62], ["M9", 91.48, 100.62], ["M9", 91.48, 104.62], ["M9", 91.48, 108.62], ["M9", 91.48, 112.62],
  ["M9", 91.48, 170.06], ["M9", 91.48, 174.06], ["M9", 91.48, 178.06], ["M9", 91.48, 182.06], ["M9", 91.48, 186.06],
  ["M9", 113.08, 23.19], ["M9", 113.08, 27.19], ["M9", 113.08, 31.19], ["M9", 113.08, 35.19], ["M9", 113.08, 39.19],
  ["M9", 113.08, 96.62], ["M9", 113.08, 100.62], ["M9", 113.08, 104.62], ["M9", 113.08, 108.62], ["M9", 113.08, 112.62],
  ["M9", 113.08, 170.06], ["M9", 113.08, 174.06], ["M9", 113.08, 178.06], ["M9", 113.08, 182.06], ["M9", 113.08, 186.06],
  ["M9", 134.68, 23.19], ["M9", 134.68, 27.19], ["M9", 134.68, 31.19], ["M9", 134.68, 35.19], ["M9", 134.68, 39.19],
  ["M9", 134.68, 96.62], ["M9", 134.68, 100.62], ["M9", 134.68, 104.62], ["M9", 134.68, 108.62], ["M9", 134.68, 112.62],
  ["M9", 134.68, 170.06], ["M9", 134.68, 174.06], ["M9", 134.68, 178.06], ["M9", 134.68, 182.06], ["M9", 134.68, 186.06],
  ["M9", 156.28, 23.19], ["M9", 156.28, 27.19], ["M9", 156.28, 31.19], ["M9", 156.28, 35.19], ["M9", 156.28, 39.19],
  ["M9", 156.28, 96.62], ["M9", 156.28, 100.62], ["M9", 156.28, 104.62], ["M9", 156.28, 108.62], ["M9", 156.28, 112.62],
  ["M9", 156.28, 170.06], ["M9", 156.28, 174.06], ["M9", 156.28, 178.06], ["M9", 156.28, 182.06], ["M9", 156.28, 186.06],
  ["M9", 177.88, 23.19], ["M9", 177.88, 27.19], ["M9", 177.88, 31.19], ["M9", 177.88, 35.19], ["M9", 177.88, 39.19],
  ["M9", 177.88, 96.62], ["M9", 177.88, 100.62], ["M9", 177.88, 104.62], ["M9", 177.88, 108.62], ["M9", 177.88, 112.62],
  ["M9", 177.88, 170.06], ["M9", 177.88, 174.06], ["M9", 177.88, 178.06], ["M9", 177.88, 182.06], ["M9", 177.88, 186.06],
  ["M9", 199.48, 23.19], ["M9", 199.48, 27.19], ["M9", 199.48, 31.19], ["M9", 199.48, 35.19], ["M9", 199.48, 39.19],
  ["M9", 199.48, 96.62], ["M9", 199.48, 100.62], ["M9", 199.48, 104.62], ["M9", 199.48, 108.62], ["M9", 199.48, 112.62],
  ["M9", 199.48, 170.06], ["M9", 199.48, 174.06], ["M9", 199.48, 178.06], ["M9", 199.48, 182.06], ["M9", 199.48, 186.06],
]
