# ----------------------------------------------------------------------------
# floorplan.tcl    outline, macro columns and avenues from west to east
# ----------------------------------------------------------------------------

# Plain Tcl, so that make reads the outline with tclsh and the layout hooks
# read the same figures. Lengths are in um.

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

set macro_width    16.72
set macro_height   42.00
set pair_width     [expr {2 * $macro_width}]

# Macros of a column stand apart by one step of the grid. Abutted, the pins
# at the foot of the upper macro and the clock pin at the head of the lower
# one lay closer than M4 spacing, and the router left violations there.
set macro_gap      2.16
set macro_pitch    [expr {$macro_height + $macro_gap}]
set column_rows    3
set stack_height   [expr {$column_rows * $macro_height + ($column_rows - 1) * $macro_gap}]

# Rows are 0.27 um and the M4 tracks 0.048 um. The margin, the strips and
# the macro rows fall on both grids (2.16 um steps), so that the macros'
# M4 pins meet the tracks.
set row_height     0.27
set site_width     0.054
set core_margin    1.08
set strip_south    9.72
set strip_north    9.18

# ----------------------------------------------------------------------------
# Avenues
# ----------------------------------------------------------------------------

# Width of each avenue, from the cells assigned to it at no more than about
# 65% (the region table of the specification).
set avenue_width [dict create \
  AV0   9.72 \
  AV1  14.04 \
  AV2  14.04 \
  AV3  17.28 \
  AV4  11.88 \
  AV5  10.80 \
  AV6   9.72 ]

# Column pairs between the avenues, west to east: the store, the first macro
# number of the pair and the instance group that holds it. The west column
# of a pair is R0 (pins west) and the east column MY (pins east).
set column_pairs {
  {sample  0 sample  3}
  {sample  6 sample  9}
  {sample 12 sample 15}
  {retry   0 retry   3}
  {retry   6 good    0}
  {good    3 good    6}
}

# ----------------------------------------------------------------------------
# Derived positions
# ----------------------------------------------------------------------------

proc snap {value step} {
  expr {round($value / $step) * $step}
}

set core_x0  $core_margin
set core_y0  $core_margin
set macro_y0 [expr {$core_y0 + $strip_south}]

# Each avenue's x range and each macro column's west edge and orientation
set avenue_range  [dict create]
set column_origin {}
set x $core_x0
for {set pair 0} {$pair < 7} {incr pair} {
  set name AV$pair
  set west $x
  set x [snap [expr {$x + [dict get $avenue_width $name]}] $site_width]
  dict set avenue_range $name [list $west $x]
  if {$pair == 6} break
  lassign [lindex $column_pairs $pair] west_store west_first east_store east_first
  lappend column_origin [list $west_store $west_first $x R0]
  lappend column_origin [list $east_store $east_first [expr {$x + $macro_width}] MY]
  set x [expr {$x + $pair_width}]
}

set core_x1 $x
set core_y1 [expr {$macro_y0 + $stack_height + $strip_north}]
set core_y1 [expr {$core_y0 + ceil(($core_y1 - $core_y0) / $row_height - 1e-6) * $row_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

# Each macro's site, by store and bank: a column holds consecutive banks of
# one store, the lowest number at the north
set macro_sites [dict create]
foreach column $column_origin {
  lassign $column store first x orientation
  for {set row 0} {$row < $column_rows} {incr row} {
    set y [expr {$macro_y0 + ($column_rows - 1 - $row) * $macro_pitch}]
    dict set macro_sites [list $store [expr {$first + $row}]] [list $x $y $orientation]
  }
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Clusters by region: avenues from west to east, then the south and north
# strips. A region's clusters stand at equal steps along its middle line.
set ::spare_clusters {
  av0   7
  av1   7
  av2   7
  av3   8
  av4   7
  av5   7
  av6   7
  south 12
  north 13
}

set die_area  [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set core_area [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Run alone, print the outline that the flow's configuration asks for
if {[info exists argv0] && [file tail $argv0] eq "floorplan.tcl"} {
  puts [expr {[lindex $argv 0] eq "core" ? $core_area : $die_area}]
}
