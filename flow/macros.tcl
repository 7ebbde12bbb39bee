# ----------------------------------------------------------------------------
# macros.tcl    36 SRAM macros in their columns
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]

# Macros by store and bank
set bank_macro [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # Names keep the netlist's escapes before the brackets
  set name [$inst getName]
  if {![regexp {^g_(sample|retry|good)_bank\\?\[(\d+)\\?\]\.u_collar\.u_sram\.u_macro$} $name -> store bank]} {
    utl::error FLW 1 "macro $name is no bank of a store"
  }
  dict set bank_macro $store $bank $name
}

# Columns
# Macro numbers read west to east and north to south (flow/floorplan.tcl).
set placed 0
dict for {key site} $macro_sites {
  lassign $key store bank
  lassign $site x y orientation
  place_macro -macro_name [dict get $bank_macro $store $bank] \
    -location [list $x $y] -orientation $orientation -exact
  incr placed
}

if {$placed != 36 || [dict size [dict get $bank_macro sample]] != 18 ||
    [dict size [dict get $bank_macro retry]] != 9 || [dict size [dict get $bank_macro good]] != 9} {
  utl::error FLW 2 "expected 18 sample, 9 retry and 9 good macros"
}

# Pin access
# Standard cells keep 1 um off each macro's pin edge, so that every M4 pin
# can be reached from the avenue without detours.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list [expr {$x0 - 1.0}] $y0 $x0 $y1]
  } else {
    create_blockage -region [list $x1 $y0 [expr {$x1 + 1.0}] $y1]
  }
}
