# ----------------------------------------------------------------------------
# spare_plan.tcl    spare cell mix, clusters and revision cells
# ----------------------------------------------------------------------------

# Mix of one cluster
# Function, cell and count. The AO22 serves as a 2:1 mux with one of the
# inverters on its select. LVT at these drives meets the clock over 30 um
# of wire at the slow corner (Specification and Plan, section 10.6).
set ::spare_mix {
  inverter INVx2_ASAP7_75t_L    2
  buffer   BUFx4f_ASAP7_75t_L   2
  nand2    NAND2x1_ASAP7_75t_L  2
  nor2     NOR2x1_ASAP7_75t_L   2
  aoi21    AOI21x1_ASAP7_75t_L  1
  oai21    OAI21x1_ASAP7_75t_L  1
  xor2     XOR2x1_ASAP7_75t_L   1
  mux2     AO22x1_ASAP7_75t_L   1
  flop     SDFHx1_ASAP7_75t_L   1
  tiehi    TIEHIx1_ASAP7_75t_L  1
  tielo    TIELOx1_ASAP7_75t_L  1
}

# Tied inputs
# The gates of the first list take their inputs from the cluster's tie-high
# cell, the rest from its tie-low cell, which splits the tied pins about
# evenly. A flop's clock pin is the exception: it is on the clock.
set ::spare_tied_high {inverter buffer nand2 aoi21}

# Clusters by region
# The outline's own list (::spare_clusters in flow/floorplan.tcl and its
# derivatives), since the regions follow the floorplan.

# Reach
# Every register lies within this distance of a cluster's centre, um.
set ::spare_reach 30.0

# Revision cells
# The tie-high and tie-low cells of each METAL_REVISION bit, placed side by
# side in one row, and the largest distance between their centres, um.
set ::revision_cells {
  {u_config.g_revision[0].u_high} {u_config.g_revision[0].u_low}
  {u_config.g_revision[1].u_high} {u_config.g_revision[1].u_low}
  {u_config.g_revision[2].u_high} {u_config.g_revision[2].u_low}
  {u_config.g_revision[3].u_high} {u_config.g_revision[3].u_low}
}
set ::revision_pair_distance 2.0
