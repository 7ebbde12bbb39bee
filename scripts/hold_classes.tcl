# ----------------------------------------------------------------------------
# hold_classes.tcl    hold buffers counted by endpoint class
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, FLOW_HOME. A hold buffer is a cell that repair
# names hold*. Each chain of them is followed to the pins that it feeds,
# through logic if need be, and counted once under the class of its first
# endpoint: a macro input, a scan input or enable, a register that a port
# feeds through buffers alone, another register, or an output port.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Every buffer under a known name, so that no hold buffer goes uncounted,
# and every clock pin below its tap, which the clock relations follow
source [file join [file dirname [info script]] clock_names.tcl]
stop_on_name_faults [concat [repair_name_faults $block] [clock_name_faults $block]]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A port behind the chain, through buffers only
proc from_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Tap of a register: the trunk's tap net above its clock pin
proc tap_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_(tap|macro)_} [$net getName]]} {
      regsub {_delay_[0-9]+$} [$net getName] {} name
      return $name
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} break
    set net [input_net $driver]
  }
  return ""
}

# Register that launches into a chain, behind buffers and inverters
proc launch_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [input_net $driver]
  }
  return NULL
}

# Clock relation of a launch and a capture register
proc relation {launch capture} {
  if {$launch eq "NULL" || $capture eq "NULL"} {
    return "port or logic"
  }
  set launch_tap  [tap_of $launch]
  set capture_tap [tap_of $capture]
  if {$launch_tap eq "" || $capture_tap eq ""} {
    return "port or logic"
  }
  if {[[[$launch findITerm [expr {[$launch findITerm CLK] ne "NULL" ? "CLK" : "clk"}]] getNet] getName] eq \
      [[[$capture findITerm [expr {[$capture findITerm CLK] ne "NULL" ? "CLK" : "clk"}]] getNet] getName]} {
    return "same leaf"
  }
  if {$launch_tap eq $capture_tap} {
    return "same tap"
  }
  regsub {_av[0-9]+[ns]?$|_[0-9]+$} $launch_tap {} launch_domain
  regsub {_av[0-9]+[ns]?$|_[0-9]+$} $capture_tap {} capture_domain
  if {$launch_domain eq $capture_domain} {
    return "same domain"
  }
  return "other domain"
}

# Class of a load pin, or "" for logic to look through
proc pin_class {iterm port} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {(_in)?(\[[0-9]+\])?$} $pin {} pin
    return "macro $pin"
  }
  if {[$master isSequential]} {
    switch $pin {
      SI      {return "scan input"}
      SE      {return "scan enable"}
      default {return [expr {$port ? "port register" : "register to register"}]}
    }
  }
  return ""
}

# First endpoint class below a net, breadth first through logic
proc endpoint_class {net port} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      set ::endpoint_inst NULL
      return "output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} continue
      set class [pin_class $iterm $port]
      if {$class ne ""} {
        set ::endpoint_inst [$iterm getInst]
        return $class
      }
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  set ::endpoint_inst NULL
  return "unclassified"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain starts at a hold buffer whose input no hold buffer drives
set counts [dict create]
set chains [dict create]
set relations [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set input [input_net $inst]
  set driver [driver_inst $input]
  if {$driver ne "NULL" && [is_hold $driver]} continue

  set members {}
  set queue [list $inst]
  while {[llength $queue]} {
    set member [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $member
    foreach iterm [[output_net $member] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  set class [endpoint_class [output_net $inst] [from_port $input]]
  dict incr counts $class [llength $members]
  dict incr chains $class
  dict incr relations [relation [launch_of $input] $::endpoint_inst] [llength $members]
}

set counted [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-22s %8s %8s" class buffers chains]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-22s %8d %8d" $class [dict get $counts $class] [dict get $chains $class]]
}
puts [format "%-22s %8d %8d" total $counted [tcl::mathop::+ {*}[dict values $chains]]]
puts ""
puts [format "%-22s %8s" "clock relation" buffers]
foreach relation [lsort [dict keys $relations]] {
  puts [format "%-22s %8d" $relation [dict get $relations $relation]]
}
if {$counted != $total} {
  puts "FAIL  $total hold buffers, $counted counted"
  exit 1
}
if {[dict exists $counts unclassified]} {
  puts "FAIL  hold buffers with no endpoint"
  exit 1
}
