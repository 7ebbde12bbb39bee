# ----------------------------------------------------------------------------
# break_revision.tcl    final layout with a revision bit driven by logic
# ----------------------------------------------------------------------------

# Run in the layout tool with ODB_FILE and BROKEN_ODB_FILE. The readers of
# bit 1 move from its revision cell to a spare inverter of the nearest
# cluster, whose input is tied high, so the bit keeps its value 0.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set bit 1

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wired cell of the bit
set source ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name ni [list u_config.g_revision\[$bit\].u_high u_config.g_revision\[$bit\].u_low]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set source $inst
        set source_net [$iterm getNet]
      }
    }
  }
}
if {$source eq ""} {
  puts "no revision cell of bit $bit drives a load"
  exit 1
}

# Nearest spare inverter
lassign [center $source] x y
set best ""
foreach inst [$block getInsts] {
  if {![string match spare_*_inverter_0 [$inst getName]]} continue
  lassign [center $inst] ix iy
  set d [expr {hypot($ix - $x, $iy - $y)}]
  if {$best eq "" || $d < $best_distance} {
    set best $inst
    set best_distance $d
  }
}
if {$best eq ""} {
  puts "no spare inverter"
  exit 1
}

# Readers onto the inverter's output
set net [odb::dbNet_create $block revision_${bit}_logic]
$best setDoNotTouch 0
$source_net setDoNotTouch 0
[$best findITerm Y] connect $net
set moved 0
foreach load [$source_net getITerms] {
  if {![$load isInputSignal]} continue
  $load disconnect
  $load connect $net
  incr moved
}
$best setDoNotTouch 1
$source_net setDoNotTouch 1

puts [format "bit %d: %d readers moved from %s to %s/Y, %.1f um away" $bit $moved \
  [string map {\\ {}} [$source getName]] [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]
write_db $::env(BROKEN_ODB_FILE)
