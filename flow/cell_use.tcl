# ----------------------------------------------------------------------------
# cell_use.tcl    barred cells for the floorplan's repair
# ----------------------------------------------------------------------------

# The flow bars its DONT_USE_CELLS only from global placement on, so the
# floorplan's repair would take the weak fractional cells that the platform
# keeps out for routing.
set_dont_use $::env(DONT_USE_CELLS)

# Revision cells
# The tie cells of the METAL_REVISION bits stay as synthesized, the unread
# one of each pair too, since a metal revision moves the bit between them.
source [file join [file dirname [info script]] spare_plan.tcl]
set revision_names [dict create]
foreach name $::revision_cells {
  dict set revision_names $name 1
}
set revision_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $revision_names [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_count
  }
}
if {$revision_count != [llength $::revision_cells]} {
  utl::error FLW 66 "found $revision_count of [llength $::revision_cells] revision cells"
}
