# ----------------------------------------------------------------------------
# mainmast_wsr.toml    sign-off configuration of mainmast_wsr
# ----------------------------------------------------------------------------

include = "signoff/mainmast_wsr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/mainmast_wsr.v"
def   = "build/flow/layout/results/asap7/mainmast_wsr/base/6_final.def"
gds   = "build/flow/layout/results/asap7/mainmast_wsr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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

# The kit's model ORs write data into the old word; the project's own model
# writes whole words.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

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
# south edges.
[power]
sources.VDD = [
  ["M9", 15.88, 36.72], ["M9", 15.88, 110.16], ["M9", 37.48, 36.72],
  ["M9", 37.48, 110.16], ["M9", 59.08, 36.72], ["M9", 59.08, 110.16],
  ["M9", 80.68, 36.72], ["M9", 80.68, 110.16], ["M9", 102.28, 36.72],
  ["M9", 102.28, 110.16], ["M9", 123.88, 36.72], ["M9", 123.88, 110.16],
  ["M9", 145.48, 36.72], ["M9", 145.48, 110.16], ["M9", 167.08, 36.72],
  ["M9", 167.08, 110.16], ["M9", 188.68, 36.72], ["M9", 188.68, 110.16],
  ["M9", 210.28, 36.72], ["M9", 210.28, 110.16], ["M9", 231.88, 36.72],
  ["M9", 231.88, 110.16], ["M9", 253.48, 36.72], ["M9", 253.48, 110.16],
  ["M9", 275.08, 36.72], ["M9", 275.08, 110.16],
]
sources.VSS = [
  ["M9", 5.08, 36.72], ["M9", 5.08, 110.16], ["M9", 26.68, 36.72],
  ["M9", 26.68, 110.16], ["M9", 48.28, 36.72], ["M9", 48.28, 110.16],
  ["M9", 69.88, 36.72], ["M9", 69.88, 110.16], ["M9", 91.48, 36.72],
  ["M9", 91.48, 110.16], ["M9", 113.08, 36.72], ["M9", 113.08, 110.16],
  ["M9", 134.68, 36.72], ["M9", 134.68, 110.16], ["M9", 156.28, 36.72],
  ["M9", 156.28, 110.16], ["M9", 177.88, 36.72], ["M9", 177.88, 110.16],
  ["M9", 199.48, 36.72], ["M9", 199.48, 110.16], ["M9", 221.08, 36.72],
  ["M9", 221.08, 110.16], ["M9", 242.68, 36.72], ["M9", 242.68, 110.16],
  ["M9", 264.28, 36.72], ["M9", 264.28, 110.16], ["M9", 285.88, 36.72],
  ["M9", 285.88, 110.16],
]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the macro's simulation model, whose X reads and plusarg fault injection are its function"
