# ----------------------------------------------------------------------------
# mainmast_wsr_metal1.toml    sign-off of metal revision 1 against the base
# ----------------------------------------------------------------------------

include = ["signoff/mainmast_wsr.limits.toml", "signoff/mainmast_wsr_common.toml"]
name    = "mainmast_wsr_metal1"
design  = "design_metal1.json"

[vars]
build       = "build/flow"
sdc_suffix  = ""

# The revision's netlist is synthesized from its patched RTL with its
# define, and its layout is the base's with the revision bits rewired and
# DISAGREE built from spare gates.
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
reason = "revision 1 is made in metal and vias alone: the METAL_REVISION bits move between the cells of their pairs, and spare gates build DISAGREE"

# ----------------------------------------------------------------------------
# Revision targets
# ----------------------------------------------------------------------------

# No cell of the base is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
