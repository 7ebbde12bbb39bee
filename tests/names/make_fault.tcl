# ----------------------------------------------------------------------------
# make_fault.tcl    grade layout with one clock or hold cell broken
# ----------------------------------------------------------------------------

# Run in the layout tool with ODB_FILE, FAULT, COPY_ODB_FILE, COPY_DEF_FILE
# and COPY_VERILOG_FILE. FAULT is none, hold_renamed, clone_renamed,
# tap_removed or clone_removed. Each fault takes the first cell of its kind
# by name, so that a run on the same database breaks the same cell.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc stop {text} {
  puts "cannot make $::fault: $text"
  exit 1
}

proc first {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    stop "no cell matches $pattern"
  }
  $::block findInst [lindex [lsort -dictionary $names] 0]
}

# Loads of one net moved onto another, which then drives them directly
proc join_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $load setDoNotTouch $kept
  }
}

proc free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

switch $fault {
  none {}
  hold_renamed {
    set inst [first {^hold[0-9]+$}]
    set old [$inst getName]
    $inst rename repair_buffer_1
    puts "$old renamed repair_buffer_1"
  }
  clone_renamed {
    set inst [first {^clock_gate_bist_[0-9]+_av[0-9]+[ns]?$}]
    set old [$inst getName]
    regsub {^clock_gate_} $old icg_ new
    $inst rename $new
    puts "$old renamed $new"
  }
  tap_removed {
    # A tap with delays ahead of it, whose registers then hang on the last
    # delay's net, which still carries the tap's name
    set names {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clock_tap_[a-z0-9_]+_av[0-9]+[ns]?)_delay_1_buffer$} [$inst getName] -> tap]
          && ![string match clock_tap_macro_* $tap] && ![string match clock_tap_ungated_* $tap]} {
        lappend names ${tap}_buffer
      }
    }
    if {![llength $names]} {
      stop "no branch tap with delays"
    }
    set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
    free $inst
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set name [$output getName]
    join_loads $output $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "[$input getName] now drives the loads of $name, its tap removed"
  }
  clone_removed {
    set inst [first {^clock_gate_correlator_av[0-9]+[ns]?$}]
    set name [$inst getName]
    free $inst
    set input  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    join_loads $output $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "$name removed, [$input getName] drives its branch"
  }
  default {
    stop "no such fault"
  }
}

write_db $::env(COPY_ODB_FILE)
write_def $::env(COPY_DEF_FILE)
write_verilog $::env(COPY_VERILOG_FILE)
