# ----------------------------------------------------------------------------
# check_scan_enable.tcl    scan_en to every scan flop's SE in the shift mode
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (a routed stage), SDC_FILE (the shift mode's
# constraints), SPEF_FILE (read if it exists, else extracted from ODB_FILE
# with the flow's rules and written there), REPORT_FILE, FLOW_HOME.
#
# Every scan flop's SE pin, spare flops apart, must end a timed path from
# the scan_en port: setup at the slow corner and hold at the fast one, each
# with slack of zero or more. A pin that no timed path from scan_en reaches
# fails, so constraints that hold scan_en constant fail here. A check that
# cannot run fails.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $libs/fakeram_256x64.lib
}
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every SDFH instance is a scan flop; those named spare_ are the spare
# clusters' flops, whose SE is tied low.
set se_pins {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/SE]
  if {[llength $pin] != 1} {
    puts "SCAN ENABLE CHECK FAIL: no SE pin on [$inst getName]"
    exit 1
  }
  lappend se_pins $pin
}
set total [llength $se_pins]
if {$total == 0} {
  puts "SCAN ENABLE CHECK FAIL: no scan flop in $::env(ODB_FILE)"
  exit 1
}
puts "scan flops: $total, spare flops apart: $spares"

# ----------------------------------------------------------------------------
# The scan-enable tree
# ----------------------------------------------------------------------------

# From the scan_en port through buffers and inverters to the pins that they
# drive, for the report: the tree's cells, the depth of its deepest branch
# and any pin other than a scan flop's SE.
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree_cells 0
set deepest 0
set tree_se 0
set other {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr tree_se
        set deepest [expr {max($deepest, $depth)}]
      } else {
        lappend other "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set frontier $next
}
set tree_line "scan_en tree: $tree_cells buffers and inverters, $tree_se SE pins, deepest branch $deepest cells"
if {[llength $other]} {
  append tree_line ", other pins: [join $other {, }]"
}
puts $tree_line

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "constraints $::env(SDC_FILE) read"

set spef $::env(SPEF_FILE)
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# ----------------------------------------------------------------------------
# Paths from scan_en
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report $tree_line
set failures 0
set scan_en [get_ports scan_en]
foreach {check corner delay} {setup slow max hold fast min} {
  set paths [find_timing_paths -from $scan_en -to $se_pins -path_delay $delay -corner $corner \
    -group_path_count [expr {2 * $total}] -endpoint_path_count 1]
  set ends [dict create]
  set worst ""
  set worst_path ""
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string match */SE $end]} continue
    dict set ends $end $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  set timed [dict size $ends]
  if {$timed == 0} {
    set line "$check at $corner: 0 of $total SE pins timed from scan_en"
    incr failures
  } else {
    set line [format "%s at %s: %d of %d SE pins timed from scan_en, worst slack %.1f ps" \
      $check $corner $timed $total $worst]
    if {$timed < $total} {
      incr failures
    }
    if {$worst < 0} {
      incr failures
    }
  }
  puts $line
  puts $report $line
  if {$worst_path ne ""} {
    set end [get_property $worst_path endpoint]
    with_output_to_variable text {
      report_checks -from $scan_en -to $end -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    }
    puts $report $text
  }
}
close $report

if {$failures} {
  puts "SCAN ENABLE CHECK FAIL: $failures findings"
  exit 1
}
puts "SCAN ENABLE CHECK PASS"
