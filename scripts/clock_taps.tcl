# ----------------------------------------------------------------------------
# clock_taps.tcl    avenue tap of every register and macro clock pin
# ----------------------------------------------------------------------------

# Environment: ODB_FILE and TAPS_FILE. Each clock pin gives one line with
# the first net above it, through the tree's buffers, that the trunk named
# clock_tap_* or clock_macro_* (a tap's delay chain counts as the tap).
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[regexp {^clock_(tap|macro)_} $name]} {
      return [regsub {_delay_[0-9]+$} $name {}]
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
puts $file "pin,tap"
set count 0
foreach inst [$block getInsts] {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $file "[$inst getName]/$name,[tap_of $iterm]"
      incr count
    }
  }
}
close $file
puts "clock_taps: $count clock pins"
