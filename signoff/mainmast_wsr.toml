# ----------------------------------------------------------------------------
# mainmast_wsr.toml    sign-off configuration of mainmast_wsr
# ----------------------------------------------------------------------------

include = ["signoff/mainmast_wsr.limits.toml", "signoff/mainmast_wsr_common.toml"]
design  = "design.json"

# The build folder, which -D build=FOLDER changes for a flow variant
[vars]
build       = "build/flow"
sdc_suffix  = ""

[files]
synth = "$build/synth/mainmast_wsr.v"
def   = "$build/layout/results/asap7/mainmast_wsr/base/6_final.def"
gds   = "$build/layout/results/asap7/mainmast_wsr/base/6_final.gds"

