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
