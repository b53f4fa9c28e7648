# ============================================================================
# route.tcl  global and detailed routing, antennas, repair on the routes
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $trunk_layers
# Without the extraction rules the estimates on global routes read the clock
# tree far worse than extraction does, and repair there made timing worse.
set_estimate_rules $extraction_rules
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]
set output $::env(FLOW_OUT)
file mkdir $output

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 gets the most taken off its capacity, because crowding it slows the
# detailed router most.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $output/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "route: global route timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
detailed_placement
check_placement -verbose
puts "route: antenna check on the global routes"
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route_nets $output/drc.rpt $route_time_limit

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------
# The layout tool's extraction with sign-off's cut resistance; it still reads
# long wires faster than sign-off does, so the stage after this one repairs
# again on sign-off's extraction.
set_extraction_cuts
set extract_args [list -ext_model_file $extraction_rules]
if {$routed_max_skew > 0} {
  even_routed_clock_tree $routed_max_skew $extract_args
}
repair_on_routes design $routed_repair_rounds $routed_setup_margin $routed_hold_margin $extract_args

# Scan shift paths get hold repair on the routes too, because routing moves
# them as far as the func paths. The func constraints come back afterwards.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_on_routes hold 1 $routed_setup_margin $routed_hold_margin $extract_args
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

connect_supplies
write_stage $output
