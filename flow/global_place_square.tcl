# ----------------------------------------------------------------------------
# global_place_square.tcl    strip density bounds lifted after global placement
# ----------------------------------------------------------------------------

# The detailed placer takes a density bound for a full blockage, so the
# bounds over the strips go once the global placer has spread the cells.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] global_place.tcl]
