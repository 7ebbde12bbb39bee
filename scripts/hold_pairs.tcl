# ----------------------------------------------------------------------------
# hold_pairs.tcl    hold buffers by clock domain pair
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, SPEF_FILE (its extracted wires), CORNER (slow or
# fast), FLOW_HOME, SDC_SUFFIX, PAIRS_FILE (one line a hold buffer, written),
# and optionally EARLIER_DEF (the DEF of an earlier stage, whose hold buffers
# are told apart from those added since), OTHER_PAIRS_FILE (this script's
# table at the other corner, for the derivation over both) and HOLD_MARGIN
# (ps, the margin that repair aims at, 10 by default).
#
# The layout constraints time every mode at once, as repair saw them. A
# hold buffer is a cell that repair names hold*; each is charged to the
# worst hold path through it. The clock path of a register is traced from
# its clock pin up to the root buffer, and the pessimism that two clock
# paths share is the late minus the early arrival where they part.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set margin   [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]

proc fail {text} {
  puts "HOLD PAIRS FAIL: $text"
  exit 1
}

foreach name {ODB_FILE SPEF_FILE CORNER PAIRS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
foreach name {ODB_FILE SPEF_FILE EARLIER_DEF OTHER_PAIRS_FILE} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
if {![dict exists {slow SS fast FF} $::env(CORNER)]} {
  fail "CORNER is $::env(CORNER), not slow or fast"
}
set corner $::env(CORNER)

suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)

# Every buffer under a known name, so that no hold buffer goes uncharged,
# and every clock pin below its tap through the trunk's names
source [file join [file dirname [info script]] clock_names.tcl]
set name_faults [concat [repair_name_faults [ord::get_db_block]] [clock_name_faults [ord::get_db_block]]]
foreach fault [lrange $name_faults 0 19] {
  puts "HOLD PAIRS FAIL: $fault"
}
if {[llength $name_faults]} {
  fail "names of the clock tree or the repair buffers, faults: [llength $name_faults]"
}
puts "names: $::clock_name_summary"
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/flow$sdc_suffix.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver pins from the root buffer down to a clock pin, one list a net
proc net_path {net} {
  if {[info exists ::net_paths([$net getName])]} {
    return $::net_paths([$net getName])
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set path {}
  } else {
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "clock driver [$inst getName] has no input"
    }
    set path [concat [net_path [$input getNet]] [list [pin_name $driver]]]
  }
  set ::net_paths([$net getName]) $path
  return $path
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Domain, tap, avenue and trunk half of a clock path, from the names that
# flow/clock_trunk.tcl gives the trunk's cells
proc place_of {path} {
  set domain gate
  set tap    ""
  set avenue ""
  set half   ""
  foreach pin $path {
    set inst [lindex [split $pin /] 0]
    if {[regexp {^clock_tap_(.+)_(av([0-9]+)[ns]?)_buffer$} $inst -> domain label avenue]} {
      set tap ${domain}_$label
    }
    regexp {^clock_trunk_.+_(west|east)_buffer$} $inst -> half
  }
  return [list $domain $tap $avenue $half]
}

set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL"} continue
  set path [net_path [$iterm getNet]]
  if {![llength $path] || ![string match clock_trunk_root_buffer/* [lindex $path 0]]} {
    fail "clock pin [pin_name $iterm] does not lie below the root buffer"
  }
  dict set sinks [$inst getName] [list $path {*}[place_of $path]]
}

# Rising arrivals, early and late, at every clock driver pin
proc early_late {pin} {
  set object [sta::find_pin $pin]
  if {$object in {NULL {}}} {
    fail "no pin $pin"
  }
  set early [get_property $object arrival_min_rise]
  set late  [get_property $object arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clock arrival at $pin"
  }
  list $early $late
}

set arrivals [dict create]
foreach name [array names ::net_paths] {
  foreach pin $::net_paths($name) {
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [early_late $pin]
    }
  }
}

proc credit {pin} {
  lassign [dict get $::arrivals $pin] early late
  expr {$late - $early}
}

proc late {pin} {
  lindex [dict get $::arrivals $pin] 1
}

# ----------------------------------------------------------------------------
# Trunk stages
# ----------------------------------------------------------------------------

# Per tap: the root's output, the gate or stage buffer, the trunk driver,
# the split buffer, the wire to the first cell ahead of the tap, its
# delays and the tap buffer. Each column gives the late arrival at the end
# of the stage and the pessimism that the stage adds, in ps.
proc stages_of {tap} {
  set delays {}
  foreach pin [dict get $::tap_paths $tap] {
    if {[string match *_delay_* $pin]} {
      lappend delays $pin
    }
  }
  set tap_in  clock_tap_${tap}_buffer/A
  set tap_out clock_tap_${tap}_buffer/Y
  set first_in $tap_in
  if {[llength $delays]} {
    set first_in [regsub {/Y$} [lindex $delays 0] /A]
  }
  foreach pin [list $first_in $tap_in] {
    if {![dict exists $::arrivals $pin]} {
      dict set ::arrivals $pin [early_late $pin]
    }
  }
  return [list $first_in $tap_in $tap_out]
}

set tap_paths [dict create]
dict for {inst content} $sinks {
  lassign $content path domain tap
  if {$tap ne "" && ![dict exists $tap_paths $tap]} {
    set upto {}
    foreach pin $path {
      lappend upto $pin
      if {[string match clock_tap_${tap}_buffer/* $pin]} break
    }
    dict set tap_paths $tap $upto
  }
}

# The grade's shared trunk has the avenue tap between the split and the
# clone or stage, which takes the place of the gate.
set shared_trunk [expr {[$block findInst clock_trunk_shared_buffer] ne "NULL"}]
set stage_names {root gate driver split wire delays tap}
if {$shared_trunk} {
  set stage_names {root driver split avenue gate wire delays tap}
}
puts [format "%-22s %5s" "tap ($corner)" sinks][join [lmap stage $stage_names {format " %13s" $stage}] ""]
set stage_sums  [dict create]
set tap_sinks   [dict create]
dict for {inst content} $sinks {
  dict incr tap_sinks [lindex $content 2]
}
foreach tap [lsort [dict keys $tap_paths]] {
  if {[string match macro_* $tap]} continue
  set upto [dict get $tap_paths $tap]
  lassign [stages_of $tap] first_in tap_in tap_out
  set root   [lindex $upto 0]
  set gate   [lindex $upto 1]
  set driver [lindex $upto 2]
  set split  [lindex $upto 3]
  if {$shared_trunk} {
    set driver [lindex $upto 1]
    set split  [lindex $upto 2]
    set avenue [lindex $upto 3]
    set gate   [lindex $upto 4]
  }
  if {![regexp {^clock_trunk_.+_(west|east)_buffer/} $split]} {
    fail "tap $tap has no split buffer at the fourth stage ($split)"
  }
  set ends [list $root $gate $driver $split $first_in $tap_in $tap_out]
  if {$shared_trunk} {
    set ends [list $root $driver $split $avenue $gate $first_in $tap_in $tap_out]
  }
  set line [format "%-22s %5d" $tap [dict get $tap_sinks $tap]]
  set previous ""
  foreach stage $stage_names pin $ends {
    set added [expr {[credit $pin] - ($previous eq "" ? 0.0 : [credit $previous])}]
    set delay [expr {[late $pin] - ($previous eq "" ? 0.0 : [late $previous])}]
    append line [format " %6.1f %6.2f" $delay $added]
    set weight [dict get $tap_sinks $tap]
    foreach {key value} [list $stage.delay $delay $stage.credit $added] {
      dict set stage_sums $key [expr {([dict exists $stage_sums $key] ? [dict get $stage_sums $key] : 0.0) + $weight * $value}]
    }
    set previous $pin
  }
  dict incr stage_sums weight [dict get $tap_sinks $tap]
  puts $line
}
set weight [dict get $stage_sums weight]
set line [format "%-22s %5d" "mean, by registers" $weight]
foreach stage $stage_names {
  set mean_delay($stage)  [expr {[dict get $stage_sums $stage.delay] / $weight}]
  set mean_credit($stage) [expr {[dict get $stage_sums $stage.credit] / $weight}]
  append line [format " %6.1f %6.2f" $mean_delay($stage) $mean_credit($stage)]
}
puts $line
puts ""

# Shared trunk of release 1.4, estimated from the stages of today's
# trunks: the root, one driver and a split for each half, and for the
# shared region tap the wire to it and the tap buffer. Delays ahead of a
# shared tap are left out, which takes the smaller credit.
foreach stage {root gate driver split} {
  set form_credit($stage) $mean_credit($stage)
  set form_delay($stage)  $mean_delay($stage)
}
set form_credit(tap) [expr {$mean_credit(wire) + $mean_credit(tap)}]
set form_delay(tap)  [expr {$mean_delay(wire) + $mean_delay(tap)}]
puts "Stages of the shared trunk ($corner), from the means above: late delay and credit, ps"
foreach stage {root driver split tap gate} label {root "trunk driver" split "region tap" "gate clone"} {
  puts [format "  %-14s %6.1f %6.2f" $label $form_delay($stage) $form_credit($stage)]
}
puts ""

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set earlier [dict create]
set staged [expr {[info exists ::env(EARLIER_DEF)] && $::env(EARLIER_DEF) ne ""}]
if {$staged} {
  set handle [open $::env(EARLIER_DEF)]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      dict set earlier $name 1
    }
  }
  close $handle
  if {![dict size $earlier]} {
    fail "no hold buffers in the COMPONENTS section of $::env(EARLIER_DEF)"
  }
}

set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
if {![llength $holds]} {
  fail "no hold buffers in $::env(ODB_FILE)"
}

# End of a path: class, domain, tap, avenue, pin and the instance's name in
# the database
proc end_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list port port "" "" "" ""]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set inst_name [$inst getName]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list gate gate "" "" $pin_name $inst_name]
  }
  if {![dict exists $::sinks $inst_name]} {
    fail "path end [get_full_name $pin] is neither a register, a macro, a clock gate nor a port"
  }
  lassign [dict get $::sinks $inst_name] path domain tap avenue half
  set class [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  return [list $class $domain $tap $avenue $pin_name $inst_name]
}

# Pessimism that two clock paths share, and the stage where they part
proc common {launch capture} {
  if {![dict exists $::sinks $launch] || ![dict exists $::sinks $capture]} {
    return {0.0 0.0 none}
  }
  set first  [lindex [dict get $::sinks $launch] 0]
  set second [lindex [dict get $::sinks $capture] 0]
  set last ""
  foreach a $first b $second {
    if {$a ne $b || $a eq ""} break
    set last $a
  }
  if {$last eq ""} {
    return {0.0 0.0 none}
  }
  set inst [lindex [split $last /] 0]
  switch -regexp -- $inst {
    {^clock_trunk_root_buffer$}         {set stage root}
    {_clock_gate\.u_cell$|_stage_buffer$} {set stage gate}
    {^clock_gate_|^clock_stage_}         {set stage gate}
    {^clock_trunk_av[0-9]+_buffer$}      {set stage avenue}
    {^clock_trunk_.+_(west|east)_buffer$} {set stage split}
    {^clock_trunk_}                      {set stage driver}
    {_delay_[0-9]+_buffer$}              {set stage delays}
    {^clock_tap_}                        {set stage tap}
    {^clock_macro_}                      {set stage macro}
    default                              {set stage branch}
  }
  list [credit $last] [late $last] $stage
}

# Common path of each form of release 1.4 for a pair of registers, as its
# credit and its late delay. Both forms share the root, the trunk driver
# and a split for each half. In form i the domains also share a tap for
# each avenue, with a clone of each gate (or stage buffer) below it; in
# form ii each domain keeps its taps on the shared trunk, with a gate clone
# at each. Two registers of one domain on different taps therefore share
# no gate. The macro trunk keeps its own path from the root, and a pair
# within one tap of one domain keeps what it shares today.
proc forms {start end today today_delay} {
  lassign $start start_class start_domain start_tap start_avenue start_half
  lassign $end   end_class   end_domain   end_tap   end_avenue   end_half
  if {$start_class ne "register" || $end_class ne "register" || $start_tap eq $end_tap} {
    return [list $today $today_delay $today $today_delay]
  }
  set credit [expr {$::form_credit(root) + $::form_credit(driver)}]
  set delay  [expr {$::form_delay(root) + $::form_delay(driver)}]
  if {$start_half eq $end_half} {
    set credit [expr {$credit + $::form_credit(split)}]
    set delay  [expr {$delay + $::form_delay(split)}]
  }
  set credit_i $credit
  set delay_i  $delay
  if {$start_avenue eq $end_avenue && $start_half eq $end_half} {
    set credit_i [expr {$credit_i + $::form_credit(tap)}]
    set delay_i  [expr {$delay_i + $::form_delay(tap)}]
    if {$start_domain eq $end_domain} {
      set credit_i [expr {$credit_i + $::form_credit(gate)}]
      set delay_i  [expr {$delay_i + $::form_delay(gate)}]
    }
  }
  list $credit_i $delay_i $credit $delay
}

# Worst hold path through each hold buffer
set rows [dict create]
set delays_total 0.0
set delays_count 0
foreach name $holds {
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  if {![llength $ends]} {
    dict set rows $name [list unconstrained]
    continue
  }
  set end   [lindex $ends 0]
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]

  # Delay that the path's hold buffers add: each cell and the wire after it
  set points [get_property $end points]
  set chain 0.0
  set count 0
  set own 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    set pin [get_full_name [get_property [lindex $points $i] pin]]
    if {![regexp {^(hold[0-9]+)/Y$} $pin -> inst] || $i == 0 || $i + 1 >= [llength $points]} continue
    set before [get_property [lindex $points [expr {$i - 1}]] arrival]
    set after  [get_property [lindex $points [expr {$i + 1}]] arrival]
    set added  [expr {$after - $before}]
    set chain  [expr {$chain + $added}]
    incr count
    if {$inst eq $name} {
      set own $added
    }
  }
  if {!$count} {
    fail "worst path through $name does not pass its output"
  }
  set delays_total [expr {$delays_total + $own}]
  incr delays_count

  lassign [end_of $start_pin] start_class start_domain start_tap start_avenue start_pin_name start_inst
  lassign [end_of $end_pin]   end_class   end_domain   end_tap   end_avenue   end_pin_name   end_inst
  set start_half [expr {[dict exists $sinks $start_inst] ? [lindex [dict get $sinks $start_inst] 4] : ""}]
  set end_half   [expr {[dict exists $sinks $end_inst] ? [lindex [dict get $sinks $end_inst] 4] : ""}]
  lassign [common $start_inst $end_inst] today today_delay parting
  lassign [forms [list $start_class $start_domain $start_tap $start_avenue $start_half] \
                 [list $end_class $end_domain $end_tap $end_avenue $end_half] $today $today_delay] \
    form_i delay_i form_ii delay_ii
  set kind "$start_class to $end_class"
  if {$end_class eq "register" && $end_pin_name in {SI SE}} {
    append kind " scan"
  }
  dict set rows $name [list $kind $start_domain $end_domain $start_tap $end_tap $slack $chain $count \
    $today $today_delay $parting $form_i $delay_i $form_ii $delay_ii [get_full_name $end_pin]]
}

set hold_delay [expr {$delays_count ? $delays_total / $delays_count : 0.0}]
puts [format "hold buffers: %d, mean delay with the wire after it %.2f ps ($corner)" [llength $holds] $hold_delay]

# Buffers that a path keeps under a form, on two bases. On the sign-off
# basis a path needs what its slack before repair (its slack less the delay
# of its hold buffers) lacks of the margin, after the form's extra credit,
# in buffers of the mean delay. On the inserted basis the repair needed
# every buffer that it put in, and the extra credit takes off its share of
# a buffer's delay, since where a repair stops within its last buffer is
# not known. A path that loses credit needs more buffers on either basis.
proc kept_signoff {slack chain count extra} {
  set lack [expr {$::margin - ($slack - $chain + $extra)}]
  if {$lack <= 0} {
    return 0.0
  }
  set limit [expr {$count + ($extra < 0 ? ceil(-$extra / $::hold_delay) : 0)}]
  expr {min($limit, ceil($lack / $::hold_delay)) / double($count)}
}

proc kept_inserted {count extra} {
  expr {max(0.0, $count - $extra / $::hold_delay) / double($count)}
}

set columns {buffer stage kind launch capture launch_tap capture_tap slack_ps chain_ps chain_buffers
  credit_ps common_delay_ps parting credit_i_ps delay_i_ps credit_ii_ps delay_ii_ps
  signoff_today signoff_i signoff_ii inserted_i inserted_ii endpoint}
set handle [open $::env(PAIRS_FILE) w]
puts $handle [join $columns \t]
set unconstrained 0
foreach name $holds {
  set row [dict get $rows $name]
  if {[lindex $row 0] eq "unconstrained"} {
    incr unconstrained
    puts $handle [join [list $name - unconstrained] \t]
    continue
  }
  lassign $row kind launch capture launch_tap capture_tap slack chain count today today_delay parting \
    form_i delay_i form_ii delay_ii endpoint
  set stage [expr {!$staged ? "-" : ([dict exists $earlier $name] ? "earlier" : "later")}]
  set kept [list [kept_signoff $slack $chain $count 0.0] \
                 [kept_signoff $slack $chain $count [expr {$form_i - $today}]] \
                 [kept_signoff $slack $chain $count [expr {$form_ii - $today}]] \
                 [kept_inserted $count [expr {$form_i - $today}]] \
                 [kept_inserted $count [expr {$form_ii - $today}]]]
  dict set rows $name [list {*}[lrange $row 0 end-1] $stage {*}$kept]
  puts $handle [join [list $name $stage $kind $launch $capture $launch_tap $capture_tap \
    {*}[lmap value [list $slack $chain] {format %.3f $value}] $count \
    [format %.3f $today] [format %.3f $today_delay] $parting \
    {*}[lmap value [list $form_i $delay_i $form_ii $delay_ii {*}$kept] {format %.3f $value}] $endpoint] \t]
}
close $handle

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set measures {buffers later before delay today delay_i form_i delay_ii form_ii
              signoff_today signoff_i signoff_ii inserted_i inserted_ii}
set pairs  [dict create]
set totals [dict create]
dict for {name row} $rows {
  if {[lindex $row 0] eq "unconstrained"} continue
  lassign $row kind launch capture launch_tap capture_tap slack chain count today today_delay parting \
    form_i delay_i form_ii delay_ii stage signoff_today signoff_i signoff_ii inserted_i inserted_ii
  set key [list $kind $launch $capture]
  set buffers 1
  set later  [expr {$stage eq "later"}]
  set before [expr {$slack - $chain}]
  set delay  $today_delay
  foreach measure [concat $measures [list $parting]] {
    set value [expr {$measure eq $parting ? 1 : [set $measure]}]
    dict set pairs $key $measure [expr {([dict exists $pairs $key $measure] ? [dict get $pairs $key $measure] : 0.0) + $value}]
    dict set totals $measure [expr {([dict exists $totals $measure] ? [dict get $totals $measure] : 0.0) + $value}]
  }
}
set keys [lsort -command {apply {{a b} {
  set x [dict get $::pairs $a buffers]
  set y [dict get $::pairs $b buffers]
  expr {$y > $x ? 1 : ($y < $x ? -1 : [string compare $a $b])}}}} [dict keys $pairs]]

proc mean {key measure} {
  expr {[dict get $::pairs $key $measure] / [dict get $::pairs $key buffers]}
}

puts ""
puts "Hold buffers by domain pair ($corner), each charged to its worst hold path. Means over the"
puts "buffers: slack before repair, and the late delay and credit of the common path today and in"
puts "forms i and ii, in ps; parting: the stage where most of the pairs' clock paths part"
puts [format "%-28s %-11s %-11s %6s %6s %7s %7s %6s %7s %6s %7s %6s %-8s" \
  kind launch capture buffers later before delay credit delay_i credit delay_ii credit parting]
foreach key $keys {
  set parting none
  set most 0
  foreach stage {root gate driver split avenue delays tap branch macro none} {
    if {[dict exists $pairs $key $stage] && [dict get $pairs $key $stage] > $most} {
      set most [dict get $pairs $key $stage]
      set parting $stage
    }
  }
  puts [format "%-28s %-11s %-11s %6d %6d %7.1f %7.1f %6.2f %7.1f %6.2f %7.1f %6.2f %-8s" {*}$key \
    [expr {int([dict get $pairs $key buffers])}] [expr {int([dict get $pairs $key later])}] \
    {*}[lmap measure {before delay today delay_i form_i delay_ii form_ii} {mean $key $measure}] $parting]
}
puts [format "%-52s %6d %6d" total [expr {int([dict get $totals buffers])}] [expr {int([dict get $totals later])}]]

proc kept_table {title source} {
  puts ""
  puts $title
  puts [format "%-28s %-11s %-11s %6s %8s %8s %8s %8s %8s" kind launch capture buffers \
    signoff signoff_i signoff_ii insert_i insert_ii]
  foreach key $::keys {
    puts [format "%-28s %-11s %-11s %6d %8.0f %8.0f %8.0f %8.0f %8.0f" {*}$key \
      [expr {int([dict get $::pairs $key buffers])}] \
      {*}[lmap measure {signoff_today signoff_i signoff_ii inserted_i inserted_ii} {dict get $source $key $measure}]]
  }
  puts [format "%-52s %6d %8.0f %8.0f %8.0f %8.0f %8.0f" total [expr {int([dict get $::totals buffers])}] \
    {*}[lmap measure {signoff_today signoff_i signoff_ii inserted_i inserted_ii} {dict get $source total $measure}]]
}

set kept_measures {signoff_today signoff_i signoff_ii inserted_i inserted_ii}
set here [dict create]
foreach key [concat $keys [list total]] {
  foreach measure $kept_measures {
    dict set here $key $measure [expr {$key eq "total" ? [dict get $totals $measure] : [dict get $pairs $key $measure]}]
  }
}
kept_table "Buffers kept by domain pair ($corner), margin $margin ps, buffer delay [format %.2f $hold_delay] ps:\
  signoff on the sign-off basis today and in forms i and ii, insert on the inserted basis" $here

# Both corners: a buffer stays where either corner keeps it
if {[info exists ::env(OTHER_PAIRS_FILE)] && $::env(OTHER_PAIRS_FILE) ne ""} {
  set handle [open $::env(OTHER_PAIRS_FILE)]
  set header [split [gets $handle] \t]
  if {[lrange $header 0 end] ne [lrange $columns 0 end]} {
    fail "$::env(OTHER_PAIRS_FILE) has other columns than this script writes"
  }
  set first [lsearch -exact $columns signoff_today]
  set other [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 2] eq "unconstrained"} continue
    if {[llength $fields] != [llength $columns]} {
      fail "unparsed line in $::env(OTHER_PAIRS_FILE): $line"
    }
    dict set other [lindex $fields 0] [lrange $fields $first [expr {$first + 4}]]
  }
  close $handle
  set both [dict create]
  dict for {name row} $rows {
    if {[lindex $row 0] eq "unconstrained"} continue
    if {![dict exists $other $name]} {
      fail "$name missing from $::env(OTHER_PAIRS_FILE)"
    }
    foreach key [list [lrange $row 0 2] total] {
      foreach measure $kept_measures mine [lrange $row end-4 end] theirs [dict get $other $name] {
        set value [expr {max($mine, $theirs)}]
        dict set both $key $measure [expr {([dict exists $both $key $measure] ? [dict get $both $key $measure] : 0.0) + $value}]
      }
    }
  }
  kept_table "Buffers kept at either corner, by domain pair" $both
}

if {$unconstrained} {
  fail "$unconstrained of [llength $holds] hold buffers lie on no timed hold path"
}
if {int([dict get $totals buffers]) != [llength $holds]} {
  fail "[llength $holds] hold buffers, [expr {int([dict get $totals buffers])}] counted"
}
puts "hold pairs: [llength $holds] hold buffers counted"
