# ----------------------------------------------------------------------------
# scan_swap.tcl    flip-flops to SDFH scan flops after the floorplan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Swap
# DFFHQNx1 to x3 have SDFH twins of the same drive and flavour. Each new
# flop's SI takes its own QN until the chains are stitched after global
# placement, so that no input is left open in between.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue

  set name    [$inst getName]
  set data    [[$inst findITerm D] getNet]
  set clock   [[$inst findITerm CLK] getNet]
  set output  [[$inst findITerm QN] getNet]
  set master  [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_en_net
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}

# Every register must now be a scan flop or a clock gate
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 10 "flip-flops without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 11 "$swapped flip-flops swapped for scan flops"
