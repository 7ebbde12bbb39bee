# ----------------------------------------------------------------------------
# eco_revision.tcl    metal-only change of METAL_REVISION on a routed block
# ----------------------------------------------------------------------------

# Reads BASE_ODB, wires each METAL_REVISION bit to the revision cell that
# METAL_REVISION asks for, routes the changed nets again and writes ECO_ODB.
# No cell is added, moved or resized, so the base layers stay as they are.

source [file join [file dirname [info script]] spare_plan.tcl]

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set revision $::env(METAL_REVISION)

# Routing settings of the base flow
set_routing_layers -signal M2-M7
source [file join [file dirname [info script]] global_route.tcl]

proc find_inst {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 70 "revision cell $name not found"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 71 "[$inst getName] has no output"
}

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
}

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set bit 0
foreach {high_name low_name} $::revision_cells {
  set wanted_high [expr {($revision >> $bit) & 1}]
  set high_pin [output_pin [find_inst $block $high_name]]
  set low_pin  [output_pin [find_inst $block $low_name]]
  if {$wanted_high} {
    set from $low_pin
    set to   $high_pin
  } else {
    set from $high_pin
    set to   $low_pin
  }

  # The bit's net, with its readers, and the other cell's unread net trade
  # places, so that both cells keep a net as in the base.
  set net [$from getNet]
  if {[load_count $net] == 0} {
    if {[load_count [$to getNet]] == 0} {
      utl::error FLW 72 "bit $bit: neither revision cell drives a load"
    }
    utl::info FLW 73 "bit $bit: wired $wanted_high already"
    incr bit
    continue
  }
  set cells [list [$from getInst] [$to getInst]]
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  set idle [$to getNet]
  $net setDoNotTouch 0
  $from disconnect
  if {$idle ne "NULL"} {
    $idle setDoNotTouch 0
    $to disconnect
    $from connect $idle
    $idle setDoNotTouch 1
  }
  $to connect $net
  $net setDoNotTouch 1
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  lappend touched $net
  utl::info FLW 74 "bit $bit: net [$net getName] moved to [[$to getInst] getName], [load_count $net] loads"
  incr bit
}

# ----------------------------------------------------------------------------
# Functional change
# ----------------------------------------------------------------------------

# A revision that changes function adds its own script, which rewires spare
# cells and adds the nets it touches to the list below.
if {[info exists ::env(ECO_CHANGE)] && $::env(ECO_CHANGE) ne ""} {
  source $::env(ECO_CHANGE)
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt

if {![design_is_routed]} {
  utl::error FLW 75 "the change left unrouted nets"
}
write_db $::env(ECO_ODB)
utl::info FLW 76 "metal revision $revision written to $::env(ECO_ODB), [llength $touched] nets rerouted"
