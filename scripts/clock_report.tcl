# ----------------------------------------------------------------------------
# clock_report.tcl    insertion delay and skew of the clock tree
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, CORNER (slow or fast), FLOW_HOME, and the limits
# INSERTION_LIMIT, SKEW_LIMIT and PORT_SKEW_LIMIT in ps. EXTRACT=1 extracts
# the routed wires, else placement estimates them. The mode is func.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   [dict get {slow SS fast FF} $::env(CORNER)]

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

set ::clock_tree_built 1
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/func$sdc_suffix.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ODB_FILE).clock.$::env(CORNER).spef
  read_spef $::env(ODB_FILE).clock.$::env(CORNER).spef
} else {
  estimate_parasitics -placement
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Flops only: the macros are clocked early on purpose and the clock gates
# are no sinks.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set time [arrival [get_full_name $pin]]
  if {$time eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict set arrivals [get_full_name $cell] $time
}
set count [dict size $arrivals]
if {$count < 1000} {
  fail "only $count registers with a clock arrival"
}
set times [lsort -real [dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set insertion [lindex $times end]
set skew [expr {[lindex $times end] - [lindex $times 0]}]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Flops that a functional port reaches, or that drive one, directly or
# through buffers and inverters
proc port_flops {term} {
  set flops {}
  set seen {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
          lappend flops [get_full_name [get_cells [$inst getName]]]
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $flops
}

set port_cells {}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {![string match w_* $name] && ![string match e_* $name] && ![string match bist_* $name] && $name ne "rst_n"} continue
  lappend port_cells {*}[port_flops $term]
}
set port_offset 0.0
set port_signed 0.0
set port_worst ""
set port_count 0
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $arrivals $cell]} continue
  incr port_count
  set offset [expr {[dict get $arrivals $cell] - $mean}]
  if {abs($offset) > $port_offset} {
    set port_offset [expr {abs($offset)}]
    set port_signed $offset
    set port_worst $cell
  }
}
if {$port_count < 100} {
  fail "only $port_count port registers found"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set time [arrival "[$inst getName]/clk"]
  if {$time eq ""} {
    fail "no clock arrival at [$inst getName]/clk"
    continue
  }
  lappend leads [expr {$mean - $time}]
}
if {[llength $leads] != 36} {
  fail "[llength $leads] macro clock pins timed, 36 placed"
}
set leads [lsort -real $leads]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "corner             %s" $::env(CORNER)]
puts [format "registers          %d" $count]
puts [format "insertion delay    %.1f ps mean, %.1f ps latest (limit %s)" $mean $insertion $::env(INSERTION_LIMIT)]
puts [format "skew               %.1f ps over all registers (limit %s)" $skew $::env(SKEW_LIMIT)]
puts [format "port registers     %d, worst %+.1f ps from the mean (limit %s), %s" \
  $port_count $port_signed $::env(PORT_SKEW_LIMIT) $port_worst]
puts [format "macro clock lead   %.1f to %.1f ps before the mean" [lindex $leads 0] [lindex $leads end]]

if {$insertion > $::env(INSERTION_LIMIT)} {
  fail [format "insertion delay %.1f ps over %s" $insertion $::env(INSERTION_LIMIT)]
}
if {$skew > $::env(SKEW_LIMIT)} {
  fail [format "skew %.1f ps over %s" $skew $::env(SKEW_LIMIT)]
}
if {$port_offset > $::env(PORT_SKEW_LIMIT)} {
  fail [format "port register %s %.1f ps from the mean, over %s" $port_worst $port_offset $::env(PORT_SKEW_LIMIT)]
}
if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: pass"
