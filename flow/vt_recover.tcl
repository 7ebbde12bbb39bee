# ----------------------------------------------------------------------------
# vt_recover.tcl    SLVT cells with slack to spare back to LVT
# ----------------------------------------------------------------------------

# SLVT cells off the clock nets whose outputs have more setup slack than
# ::vt_swap_slack take their LVT twins, which have the same footprint, so no
# cell moves, until the SLVT share of the cells (taps and fill aside) is
# down to ::vt_share_aim percent.
proc vt_share {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} {
      incr total
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  expr {100.0 * $slvt / max($total, 1)}
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell of the clock tree, whose delay the taps' balance counts on
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
utl::info FLW 51 [format "vt recovery: SLVT %.1f%% of the cells, aim %.1f%%" [vt_share] $::vt_share_aim]

# Candidates, most slack first
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
  if {[clock_cell $inst]} continue
  if {[$db findMaster [regsub {_SL$} $name _L]] eq "NULL"} continue
  set slack [output_slack $inst]
  if {$slack > $::vt_swap_slack && $slack < 1e8} {
    lappend candidates [list $slack $inst $name]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Each swap is timed at once and taken back where it leaves its output
# under the slack that the swaps keep.
set total [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] {_ASAP7_75t_(L|SL)$}]]
set share [vt_share]
set swapped 0
set kept_back 0
foreach candidate $candidates {
  if {$share <= $::vt_share_aim} break
  lassign $candidate slack inst name
  $inst swapMaster [$db findMaster [regsub {_SL$} $name _L]]
  if {[output_slack $inst] < $::vt_keep_slack} {
    $inst swapMaster [$db findMaster $name]
    incr kept_back
    continue
  }
  incr swapped
  set share [expr {$share - 100.0 / $total}]
}
utl::info FLW 52 [format "vt recovery: %d of %d candidates to LVT, %d taken back, SLVT %.1f%%, setup %.1f ps" \
  $swapped [llength $candidates] $kept_back [vt_share] [worst_slack -max]]
