# ============================================================================
# scan_swap.tcl  replaces every flop by its mux-D scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# The twin has the same pins plus SCD and SCE, so the flop is rebuilt under
# its own name; SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  if {$dont_touch} {
    $inst setDoNotTouch 1
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$swapped == 0 || $left != 0} {
  error "scan swap incomplete"
}

write_stage $::env(FLOW_OUT)
