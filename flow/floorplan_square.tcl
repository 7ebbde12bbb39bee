# ----------------------------------------------------------------------------
# floorplan_square.tcl    square outline, nine macro columns of four
# ----------------------------------------------------------------------------

# Plain Tcl, read by make with tclsh and by the layout hooks, as
# flow/floorplan.tcl is for the 2:1 part. Lengths are in um.

set outline_square 1

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

set macro_width    16.72
set macro_height   42.00
set macro_gap      2.16
set macro_pitch    [expr {$macro_height + $macro_gap}]
set column_rows    4
set stack_height   [expr {$column_rows * $macro_height + ($column_rows - 1) * $macro_gap}]

# The macro rows start on a 2.16 um step from the die's edge, so that the
# macros' M4 pins meet the tracks, as in the 2:1 part; at 16.2 um from the
# edge the pins of both orientations lay between tracks. The strips are
# equal, so that the macro rows are centred on the middle bump row.
set row_height     0.27
set site_width     0.054
set core_margin    1.08
set strip_south    16.20
set strip_north    16.20

# ----------------------------------------------------------------------------
# Avenues
# ----------------------------------------------------------------------------

# Width of each avenue, from the cells that face it at no more than about
# 65% (the square derivative's region table in the specification)
set avenue_width [dict create \
  AV0   7.56 \
  AV1  11.88 \
  AV2   9.72 \
  AV3  11.34 \
  AV4   9.18 \
  AV5   7.56 ]

# Column groups between the avenues, west to east. Each column lists its
# macros north to south and its orientation: R0 puts the pins on the west
# edge, MY on the east edge. The sample store stands in the west pairs, the
# soft stores in the east pairs, and the middle column, facing AV3, holds
# the last two sample banks and the last bank of each soft store.
set column_groups {
  {
    {R0 {sample 0} {sample 1} {sample 2} {sample 3}}
    {MY {sample 4} {sample 5} {sample 6} {sample 7}}
  }
  {
    {R0 {sample 8} {sample 9} {sample 10} {sample 11}}
    {MY {sample 12} {sample 13} {sample 14} {sample 15}}
  }
  {
    {MY {sample 16} {sample 17} {retry 8} {good 8}}
  }
  {
    {R0 {retry 0} {retry 1} {retry 2} {retry 3}}
    {MY {retry 4} {retry 5} {retry 6} {retry 7}}
  }
  {
    {R0 {good 0} {good 1} {good 2} {good 3}}
    {MY {good 4} {good 5} {good 6} {good 7}}
  }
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

# Each avenue's x range, and each macro's site by store and bank
set avenue_range  [dict create]
set column_origin {}
set macro_sites   [dict create]
set x $core_x0
set avenue 0
foreach group [concat $column_groups {{}}] {
  set name AV$avenue
  set west $x
  set x [snap [expr {$x + [dict get $avenue_width $name]}] $site_width]
  dict set avenue_range $name [list $west $x]
  incr avenue
  foreach column $group {
    set macros [lassign $column orientation]
    lassign [lindex $macros 0] store first
    lappend column_origin [list $store $first $x $orientation]
    for {set row 0} {$row < $column_rows} {incr row} {
      set y [expr {$macro_y0 + ($column_rows - 1 - $row) * $macro_pitch}]
      dict set macro_sites [lindex $macros $row] [list $x $y $orientation]
    }
    set x [expr {$x + $macro_width}]
  }
}

set core_x1 $x
set core_y1 [expr {$macro_y0 + $stack_height + $strip_north}]
set core_y1 [expr {$core_y0 + ceil(($core_y1 - $core_y0) / $row_height - 1e-6) * $row_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

set die_area  [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set core_area [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Eight clusters along each avenue, 21.8 um apart over the macro rows, and
# 13 and 14 along the strips, 75 in all as in the 2:1 part
set ::spare_clusters {
  av0   8
  av1   8
  av2   8
  av3   8
  av4   8
  av5   8
  south 13
  north 14
}

# The east port fence takes AV5's east 3.24 um over the port's span, and the
# pin keep-out of the G4 to G7 column its west 1 um. Between them the
# readout's cells leave no room for a cluster: at the avenue's middle line,
# or in the 3.32 um between, in two rows or four, the detailed placer spread
# AV5's clusters over 35 um. The fence itself is about 15% full, so the
# clusters stand in it, in four rows, and join its group
# (flow/spare_cells.tcl).
lassign [dict get $avenue_range AV5] west east
set spare_site_x       [dict create av5 [expr {$east - 1.62}]]
set spare_cluster_rows [dict create av5 4]

# Run alone, print the outline that the flow's configuration asks for
if {[info exists argv0] && [file tail $argv0] eq "floorplan_square.tcl"} {
  puts [expr {[lindex $argv 0] eq "core" ? $core_area : $die_area}]
}
