# ----------------------------------------------------------------------------
# mainmast_wsr_1g6.toml    sign-off configuration of the 1.6 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/mainmast_wsr_1g6.limits.toml", "signoff/mainmast_wsr_common.toml"]
name    = "mainmast_wsr_1g6"
design  = "design_1g6.json"

# The grade is its own base-layer build from the sources of revision 1 with
# the grade's define, in a flow variant of its own.
[vars]
build       = "build/flow"
variant     = "1g6"
sdc_suffix  = "_1g6"

[files]
synth = "$build/synth_1g6/mainmast_wsr.v"
def   = "$build/layout/results/asap7/mainmast_wsr/$variant/6_final.def"
gds   = "$build/layout/results/asap7/mainmast_wsr/$variant/6_final.gds"
