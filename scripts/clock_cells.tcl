# ----------------------------------------------------------------------------
# clock_cells.tcl    clock tree cells and clock wire of a layout
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, a routed database. Prints CLOCK CELLS FAIL and
# exits 1 when the file is missing or the clock nets are not all routed.
proc fail {text} {
  puts "CLOCK CELLS FAIL: $text"
  exit 1
}

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
  fail "no database '[expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : ""}]' (ODB_FILE)"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "clock net [$net getName] has no routed wire"
  }
  microns [$wire getLength]
}

# ----------------------------------------------------------------------------
# Tree from the clk port
# ----------------------------------------------------------------------------

# A buffer, inverter or delay cell passes the clock from A, a clock gate
# from CLK. Every other load is a sink. The trunk's delays are buffers, so
# they are told apart by their names.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on the clk port"
}
foreach kind {buffer inverter delay gate} {
  set count($kind) 0
  set area($kind)  0.0
}
set sinks(register) 0
set sinks(macro)    0
set others {}
set tree_nets [dict create]
set nets [list [$port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $tree_nets $net]} continue
  dict set tree_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    set kind   ""
    if {[string match ICG* $name] && $pin eq "CLK"} {
      set kind gate
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $name -> prefix]} {
      set kind [dict get {BUF buffer INV inverter CKINV inverter HB delay} $prefix]
      if {[regexp {_delay_[0-9]+_buffer$} [$inst getName]]} {
        set kind delay
      }
    } elseif {[$master isBlock]} {
      incr sinks(macro)
    } elseif {[$master isSequential]} {
      incr sinks(register)
    } else {
      lappend others "[$inst getName]/$pin ($name)"
    }
    if {$kind eq ""} continue

    incr count($kind)
    set area($kind) [expr {$area($kind) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$count(buffer) + $count(inverter) + $count(gate) == 0} {
  fail "no clock tree cell below the clk port"
}

# ----------------------------------------------------------------------------
# Clock wire
# ----------------------------------------------------------------------------

set tree_length 0.0
dict for {net flag} $tree_nets {
  set tree_length [expr {$tree_length + [routed_length $net]}]
}

set typed_count  0
set typed_length 0.0
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr typed_count
  set typed_length [expr {$typed_length + [routed_length $net]}]
  if {![dict exists $tree_nets $net]} {
    lappend untraced [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "clock tree of $::env(ODB_FILE), traced from the clk port"
puts [format "  %-12s %6s %10s" kind cells "area um2"]
set total_count 0
set total_area  0.0
foreach kind {buffer inverter delay gate} label {buffers inverters "delay cells" "clock gates"} {
  puts [format "  %-12s %6d %10.2f" $label $count($kind) $area($kind)]
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
puts [format "  %-12s %6d %10.2f" total $total_count $total_area]
puts "sinks        $sinks(register) registers, $sinks(macro) macros, [llength $others] other loads"
foreach load [lrange $others 0 9] {
  puts "  other load $load"
}
puts [format "traced nets  %d, routed %.1f um" [dict size $tree_nets] $tree_length]
puts [format "CLOCK nets   %d, routed %.1f um, %d not on the traced tree" \
  $typed_count $typed_length [llength $untraced]]
foreach name [lrange $untraced 0 9] {
  puts "  untraced CLOCK net $name"
}
puts "clock cells: pass"
