# ============================================================================
# eco.tcl  one round of repair on sign-off's extraction
# ============================================================================
# The round extracts the routed layout as sign-off does (extract.tcl, in
# OpenROAD), repairs clock and data slew, setup and hold in both modes on
# that extraction, places the new and changed cells, and routes again only
# the nets that they touch. Each round is a stage of its own and starts
# from its database: read into a session that had repaired, the extraction
# left setup reading 0.49 ns better than sign-off's on the same routes.

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_estimate_rules $extraction_rules
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]
set output $::env(FLOW_OUT)
file mkdir $output
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/eco_common.tcl

# Instances with their master and place, to find what a repair changed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Nets of every instance that is new, resized or moved.
proc touched_nets {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  signal_nets $changed
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
set round [file tail $output]
read_extracted extracted
lassign [slacks] setup hold shift_hold limits clock_misses
puts [format "eco: round %s on sign-off's extraction: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d data pins over limits, %d clock pins over the clock path's limit" \
        $round $setup $hold $shift_hold $limits [llength $clock_misses]]
if {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $limits == 0 && ![llength $clock_misses]} {
  puts "eco: round $round has nothing to repair"
} else {
  set before [cell_state]
  global_route -start_incremental

  # Clock drivers grow first, so that the data repair below times the
  # arrivals that they give.
  set resized {}
  if {[llength $clock_misses]} {
    lassign [repair_clock_slew $clock_slew_aim $clock_slew_passes {}] resized still_over
    puts "eco: round $round sized up [llength $resized] clock cells, [llength $still_over] clock pins left over [format %.2f $clock_slew_aim] ns"
  }
  if {$limits > 0} {
    repair_limits
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  detailed_placement
  foreach inst $resized {
    $inst setPlacementStatus FIRM
  }
  set nets [touched_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round touched [llength $nets] nets"
  connect_supplies
  global_route -end_incremental -congestion_report_file $output/congestion.rpt
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  route_nets $output/drc.rpt $route_time_limit
}

write_stage $output
