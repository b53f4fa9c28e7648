# ============================================================================
# reroute.tcl  routing again of listed nets on the routed layout
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
set output $::env(FLOW_OUT)
file mkdir $output
set block [ord::get_db_block]

set nets {}
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in the layout"
  }
  lappend nets $net
}

# Moved cells take their nets along.
set dbu [$block getDbUnitsPerMicron]
foreach {name dx dy orient} $reroute_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "reroute: no cell $name in the layout"
  }
  # clock cells are held FIRM, and keep that status once moved
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setOrient $orient
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus $status
  puts "reroute: $name moved by $dx $dy um to $orient"
  foreach net [signal_nets [list $inst]] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
if {[llength $reroute_moves]} {
  check_placement -verbose
}

if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [llength $nets] nets: [join [lmap net $nets {$net getName}] { }]"
  global_route -end_incremental -congestion_report_file $output/congestion.rpt
  route_nets $output/drc.rpt $route_time_limit
} else {
  puts "reroute: no nets listed"
}

write_stage $output
