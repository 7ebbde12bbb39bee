# ----------------------------------------------------------------------------
# eco_disagree.tcl    DISAGREE in decision record bit 23 from spare gates
# ----------------------------------------------------------------------------

# Sourced by eco_revision.tcl inside its incremental global route, with the
# block in `block` and the nets that it routes again in `touched`.
#
#   disagree = basis[0] & ~basis[1] & candidate_valid[0] & load
#   D        = hold | disagree
#
# load is the record's load enable (stage_valid[4] and not reset) and hold
# the base netlist's D of the bit, which keeps its value between loads. The
# four gates that read the decision unit come from the cluster nearest their
# taps, and the merge gate from the cluster nearest the register, which the
# placer set 100 um south of the unit beside the readout, since it only
# loaded a constant.

set change disagree

proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "$name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 81 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The inverter that reads a net, the first by name if there are several
proc inverter_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] [pin_net $inst Y]]
    }
  }
  if {![llength $found]} {
    utl::error FLW 82 "no inverter reads [$net getName]"
  }
  lindex [lsort -index 0 $found] 0 1
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The scan flops have QN alone, so the registers give their complements.
set record   [eco_inst $block {u_decision.decision_record[23]$_SDFFE_PP0P_}]
set basis0   [eco_inst $block {u_decision.basis[0]$_DFF_P_}]
set basis1   [eco_inst $block {u_decision.basis[1]$_DFF_P_}]
set valid0   [eco_inst $block {u_peak.list_valid[0]$_SDFFE_PP0P_}]
set done     [eco_inst $block {u_decision.decision_done$_SDFF_PP0_}]

set basis0_n [pin_net $basis0 QN]
set valid0_n [pin_net $valid0 QN]
set basis1_p [inverter_of [pin_net $basis1 QN]]
set load_n   [inverter_of [pin_net $done D]]
set hold     [pin_net $record D]

foreach {name net} [list "~basis[0]" $basis0_n "~candidate_valid[0]" $valid0_n "basis[1]" $basis1_p \
                      "~load" $load_n "hold" $hold] {
  utl::info FLW 83 [format "tap %-20s %s" $name [$net getName]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc nearest_cluster {block x y functions} {
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_mux2_0$} [$inst getName] -> cluster]} continue
    set free 1
    foreach function $functions {
      set cell [$block findInst ${cluster}_$function]
      if {$cell eq "NULL" || [odb::dbStringProperty_find $cell eco_change] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq {}} {
    utl::error FLW 84 "no cluster has free $functions"
  }
  return $best
}

set reader_functions {nor2_0 nor2_1 nand2_0 inverter_0}
set tap_x 0.0
set tap_y 0.0
foreach net [list $basis0_n $valid0_n $basis1_p $load_n] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      set tap_x [expr {$tap_x + $x / 4.0}]
      set tap_y [expr {$tap_y + $y / 4.0}]
    }
  }
}
lassign [nearest_cluster $block $tap_x $tap_y $reader_functions] reader reader_distance
lassign [centre $record] record_x record_y
lassign [nearest_cluster $block $record_x $record_y {mux2_0}] merger merger_distance
utl::info FLW 85 [format "readers from %s, %.1f um from the taps; merge gate from %s, %.1f um from the register" \
  $reader [ord::dbu_to_microns [expr {round($reader_distance)}]] $merger [ord::dbu_to_microns [expr {round($merger_distance)}]]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each used spare leaves its tie nets. Inputs that the change holds at a
# constant move to the tie-high net of their own cluster, and the cell
# records them in eco_constants for the spare check.
set ties [dict create]
proc tie_net {block cluster level} {
  set net [$block findNet ${cluster}_$level]
  if {$net eq "NULL"} {
    utl::error FLW 86 "tie net ${cluster}_$level not found"
  }
  return $net
}

proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 87 "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc use_spare {block name change pins constants} {
  upvar touched touched
  set inst [eco_inst $block $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
      if {$old ni $touched} {
        lappend touched $old
      }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    if {$net ni $touched} {
      lappend touched $net
    }
  }
  $inst setDoNotTouch 1
  odb::dbStringProperty_create $inst eco_change $change
  odb::dbStringProperty_create $inst eco_constants $constants
  utl::info FLW 88 "[$inst getName]: [join [lmap {pin net} $pins {format %s=%s $pin [$net getName]}] {, }]"
}

set candidate [new_net $block eco_disagree_candidate]
set loading   [new_net $block eco_disagree_load]
set flag_n    [new_net $block eco_disagree_n]
set flag      [new_net $block eco_disagree]
set data      [new_net $block eco_record_23_d]
set high      [tie_net $block $merger high]

# basis[0] and candidate_valid[0], ~basis[1] and load, their NAND and its
# complement, which drives the wire to the register's cluster
use_spare $block ${reader}_nor2_0   $change [list A $basis0_n B $valid0_n Y $candidate] {}
use_spare $block ${reader}_nor2_1   $change [list A $basis1_p B $load_n Y $loading] {}
use_spare $block ${reader}_nand2_0  $change [list A $candidate B $loading Y $flag_n] {}
use_spare $block ${reader}_inverter_0 $change [list A $flag_n Y $flag] {}

# D = hold & 1 | disagree & 1
use_spare $block ${merger}_mux2_0 $change [list A1 $hold A2 $high B1 $flag B2 $high Y $data] {A2 B2}

set record_d [$record findITerm D]
$record_d disconnect
$record_d connect $data
foreach net [list $hold $data $basis0_n $valid0_n $basis1_p $load_n] {
  if {$net ni $touched} {
    lappend touched $net
  }
}
utl::info FLW 89 "[$record getName]/D moved from [$hold getName] to [$data getName]"
