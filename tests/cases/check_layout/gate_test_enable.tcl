# ============================================================================
# gate_test_enable.tcl  bad input: one clock gate's test enable on scan_en
# ============================================================================
# Reads a layout stage's DEF, moves the SCE pin of the first kit clock gate
# from its scan_mode net to the scan_en net, and writes the result.

source [file dirname [info script]]/../../../flow/common.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_slgcp} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $enable_net
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no clock gate found in $::env(GOOD_DEF)"
}
puts "gate_test_enable: SCE of $moved moved to $scan_enable_port"
write_def $::env(BAD_DEF)
