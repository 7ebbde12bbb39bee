# ----------------------------------------------------------------------------
# clock_names.tcl    clock tree and repair buffer names checked
# ----------------------------------------------------------------------------

# Sourced by the scripts that follow cells by the names that
# flow/clock_trunk.tcl and repair give them. Each check returns one line a
# fault, so that a renamed or missing cell stops the script instead of
# leaving it with a smaller count.

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Cells from the root buffer down to a clock pin, or a fault text
proc clock_path_of {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      if {"clk" ni [lmap term [$net getBTerms] {$term getName}]} {
        return [list fault "net [$net getName] above a clock pin has no driver"]
      }
      return [list path $path]
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list fault "clock cell [$inst getName] has no clock input"]
    }
    # The Vt recovery keeps a cell off its swaps only by a clock net on one
    # of its pins.
    if {[$net getSigType] ne "CLOCK" && [[$input getNet] getSigType] ne "CLOCK"} {
      return [list fault "clock cell [$inst getName] has no pin on a clock net"]
    }
    set net [$input getNet]
  }
  return [list fault "clock path deeper than 64 cells"]
}

# Domain of an RTL clock gate, g_bist[2].u_bist_clock_gate.u_cell giving
# bist_2, as flow/clock_trunk.tcl names it
proc rtl_gate_domain {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([A-Za-z0-9_.\[\]]+_clock_gate)\.u_cell$} $name]} {
    return ""
  }
  regexp {([A-Za-z0-9_]+)_clock_gate} $name -> unit
  regsub {^u_} $unit {} unit
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    append unit _$index
  }
  return $unit
}

# Takes the next cell of a path if it matches, setting the pattern's groups
proc take_cell {pattern args} {
  upvar rest rest
  if {![llength $rest] || ![regexp $pattern [lindex $rest 0] -> {*}$args]} {
    return 0
  }
  foreach name $args {
    uplevel [list set $name [set $name]]
  }
  set rest [lrange $rest 1 end]
  return 1
}

# One path against the names of the shared trunk with its gate clones, or
# of the trunk per domain, which the base keeps. Returns the fault, or the
# path's kind and branch ("register DOMAIN_LABEL", "macro N").
proc clock_path_kind {path macro} {
  set rest $path
  if {![take_cell {^(clock_trunk_root_buffer)$} root]} {
    return [list fault "no clock_trunk_root_buffer at the top of the clock path"]
  }
  set shared [take_cell {^(clock_trunk_shared_buffer)$} driver]
  if {$shared} {
    if {![take_cell {^clock_trunk_shared_(west|east)_buffer$} half]} {
      return [list fault "no shared trunk split below clock_trunk_shared_buffer"]
    }
    if {![take_cell {^clock_trunk_av([0-9]+)_buffer$} avenue]} {
      return [list fault "no avenue tap below clock_trunk_shared_${half}_buffer"]
    }
  }

  if {$macro} {
    if {!$shared} {
      if {![take_cell {^(clock_trunk_macro_buffer)$} driver] || ![take_cell {^clock_trunk_macro_(west|east)_buffer$} half]} {
        return [list fault "no macro trunk and split below the root"]
      }
    }
    if {![take_cell {^clock_tap_macro_av([0-9]+)_buffer$} tap_avenue]} {
      return [list fault "no macro tap (clock_tap_macro_avN_buffer)"]
    }
    if {$shared && $tap_avenue ne $avenue} {
      return [list fault "macro tap clock_tap_macro_av${tap_avenue}_buffer hangs on avenue tap $avenue"]
    }
    while {[take_cell {^clock_macro_([0-9]+)_delay_[0-9]+_buffer$} index]} {}
    if {![take_cell {^clock_macro_([0-9]+)_buffer$} number] || [llength $rest]} {
      return [list fault "the macro clock buffer (clock_macro_N_buffer) is not the last cell"]
    }
    if {[info exists index] && $index ne $number} {
      return [list fault "delays of clock_macro_$index ahead of clock_macro_${number}_buffer"]
    }
    return [list macro $number]
  }

  # Clone or stage of the grade, gate or stage of the base
  if {$shared} {
    if {[take_cell {^clock_stage_ungated_(av([0-9]+)[ns]?)_buffer$} label number]} {
      set domain ungated
    } elseif {![take_cell {^clock_gate_([a-z0-9_]+)_(av([0-9]+)[ns]?)$} domain label number]} {
      return [list fault "no gate clone (clock_gate_DOMAIN_avN) or stage below clock_trunk_av${avenue}_buffer, found '[lindex $rest 0]'"]
    }
    if {$number ne $avenue} {
      return [list fault "[lindex $path 4] hangs on the tap of avenue $avenue"]
    }
  } else {
    if {[take_cell {^(clock_trunk_ungated_stage_buffer)$} stage]} {
      set domain ungated
    } else {
      set domain [rtl_gate_domain [lindex $rest 0]]
      if {$domain eq ""} {
        return [list fault "no RTL clock gate or ungated stage below the root, found '[lindex $rest 0]'"]
      }
      set rest [lrange $rest 1 end]
    }
    if {![take_cell ^clock_trunk_${domain}_buffer$] || ![take_cell ^clock_trunk_${domain}_(west|east)_buffer$ half]} {
      return [list fault "no trunk driver and split of $domain below its gate"]
    }
    if {![regexp ^clock_tap_${domain}_(av\[0-9\]+\[ns\]?)_ [lindex $rest 0] -> label]} {
      return [list fault "no tap of $domain below clock_trunk_${domain}_${half}_buffer"]
    }
  }
  while {[take_cell ^clock_tap_${domain}_${label}_delay_\[0-9\]+_buffer$]} {}
  if {![take_cell ^clock_tap_${domain}_${label}_buffer$]} {
    return [list fault "no branch tap clock_tap_${domain}_${label}_buffer below its gate or stage"]
  }
  foreach name $rest {
    if {![string match clkbuf_* $name]} {
      return [list fault "cell $name below clock_tap_${domain}_${label}_buffer is not the tree builder's"]
    }
  }
  return [list register ${domain}_$label]
}

# Every register and macro clock pin below a branch tap or a macro buffer
# through the trunk's names, and every clock gate on such a path
proc clock_name_faults {block} {
  set faults {}
  set path_faults [dict create]
  set gates_seen [dict create]
  set branches [dict create]
  set registers 0
  set macros 0
  set placed_macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] ne "NULL" || (![$master isSequential] && ![$master isBlock])} continue
    if {[$master isBlock]} {
      incr placed_macros
    }
    set iterm [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      if {![string match spare_* [$inst getName]]} {
        lappend faults "clock pin [$inst getName] is not connected"
      }
      continue
    }
    lassign [clock_path_of $iterm] kind path
    if {$kind eq "fault"} {
      dict lappend path_faults $path [$inst getName]
      continue
    }
    lassign [clock_path_kind $path [$master isBlock]] kind detail
    switch $kind {
      fault    { dict lappend path_faults $detail [$inst getName] }
      macro    { incr macros }
      register {
        incr registers
        dict set branches $detail 1
        foreach name $path {
          dict set gates_seen $name 1
        }
      }
    }
  }
  dict for {text pins} $path_faults {
    lappend faults "$text ([llength $pins] clock pins, such as [lindex $pins 0])"
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && ![dict exists $gates_seen [$inst getName]]} {
      lappend faults "clock gate [$inst getName] lies on no register's clock path"
    }
  }
  if {!$registers} {
    lappend faults "no register below a branch tap"
  }
  set ::clock_name_summary "$registers registers below [dict size $branches] branch taps, $macros macros below their clock buffers"
  if {$macros != $placed_macros} {
    lappend faults "$macros of $placed_macros macros below a macro clock buffer"
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Repair buffers
# ----------------------------------------------------------------------------

# The flow takes synthesis's buffers out at placement, so every buffer of a
# placed layout comes from repair or from the flow's own scripts, under
# these names.
set ::repair_buffer_names {
  {^hold[0-9]+$}
  {^rebuffer[0-9]+$}
  {^load_slew[0-9]+$}
  {^(input|output)[0-9]+$}
  {^port_buffer_}
  {^spare_}
  {^clock_[a-z0-9_]+_buffer$}
  {^clkbuf_}
}

proc repair_name_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set known 0
    foreach pattern $::repair_buffer_names {
      if {[regexp $pattern $name]} {
        set known 1
        break
      }
    }
    if {!$known} {
      lappend faults "buffer $name ([[$inst getMaster] getName]) carries no name of repair or of the flow"
    }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The first twenty faults as FAIL lines, then exit 1; else the counts
proc stop_on_name_faults {faults} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL  $fault"
  }
  if {[llength $faults]} {
    puts "FAIL  names of the clock tree or the repair buffers, faults: [llength $faults]"
    exit 1
  }
  if {[info exists ::clock_name_summary]} {
    puts "names: $::clock_name_summary"
  }
}
