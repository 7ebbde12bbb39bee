# ----------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of mainmast_wsr at the slow corner
# ----------------------------------------------------------------------------

# Words: output folder, file list, LANES (or default, for the RTL's own
# value), SDC and, for the cell count by unit, the word units. Paths count from the repository root, where the make
# include runs this script.
lassign $argv out_dir file_list lanes sdc_file hierarchy

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the base flavour and SLVT the fast one. The macro's view comes last,
# because the first library sets the units (ps, fF).
foreach flavour {LVT SLVT} {
  read_liberty [list \
    $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $libs/fakeram_256x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# Flops must have an SDFH twin for the scan swap after the floorplan:
# DFFHQx4 has none, and the falling-edge, set-reset and scan cells stay out.
# The fractional sizes are barred as in the platform.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* ICG*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_handle

set parameters {}
if {$lanes ne "default"} {
  set parameters [list -parameter LANES=$lanes]
}

# Defines of a revision, such as WSR_METAL_REVISION=1 for a metal-only one
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend parameters -define $define
  }
}
read_rtl -top mainmast_wsr {*}$parameters {*}$sources

# Registers stay as written, so that the register-level checks pair them
# with the RTL, and each stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set_thread_count 8

# The count by unit keeps every module's border but optimises across it,
# so that its total stays near the flat netlist's.
if {$hierarchy eq "units"} {
  set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort high

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -noattr $out_dir/mainmast_wsr.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns              > $out_dir/wns.rpt
report_tns              > $out_dir/tns.rpt
write_register_record $out_dir/registers.tsv
