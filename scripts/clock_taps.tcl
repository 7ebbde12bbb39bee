# ----------------------------------------------------------------------------
# clock_taps.tcl    avenue tap of every register and macro clock pin
# ----------------------------------------------------------------------------

# Environment: ODB_FILE and TAPS_FILE. Each clock pin gives one line with
# the first net above it, through the tree's buffers, that the trunk named
# clock_tap_* or clock_macro_*, and the kind of its cell (register, gate or
# macro). The file is written in full before the names are checked.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_names.tcl]

proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[regexp {^clock_(tap|macro)_} $name]} {
      return $name
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $name
    }
    set input NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      return [[$driver getInst] getName]
    }
    set net [$input getNet]
  }
  return -
}

set file [open $::env(TAPS_FILE) w]
puts $file "pin,tap,kind"
set count 0
foreach inst [$block getInsts] {
  set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : ([[$inst getMaster] isBlock] ? "macro" : "register")}]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $file "[$inst getName]/$name,[tap_of $iterm],$kind"
      incr count
    }
  }
}
close $file
puts "clock_taps: $count clock pins"
stop_on_name_faults [clock_name_faults $block]
