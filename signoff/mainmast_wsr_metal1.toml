# ----------------------------------------------------------------------------
# mainmast_wsr_metal1.toml    sign-off of metal revision 1 against the base
# ----------------------------------------------------------------------------

include = ["signoff/mainmast_wsr.limits.toml", "signoff/mainmast_wsr_common.toml"]
name    = "mainmast_wsr_metal1"
design  = "design_metal1.json"

[vars]
build = "build/flow"

# The revision's netlist is synthesized from the RTL with its define, and
# its layout is the base's with the revision bits rewired.
[files]
synth = "$build/synth_metal1/mainmast_wsr.v"
def   = "$build/layout/results/asap7/mainmast_wsr/metal1/6_final.def"
gds   = "$build/layout/results/asap7/mainmast_wsr/metal1/6_final.gds"

# A metal revision keeps every cell in its place, the pins and the outline,
# and changes only signal wires and vias: the SoC's supply straps on M8 and
# M9, with their vias, stay as they are.
[frozen]
start  = "$build/layout/results/asap7/mainmast_wsr/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only revision moves each METAL_REVISION bit between the two cells of its revision pair"
