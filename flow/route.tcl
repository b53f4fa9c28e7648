# ============================================================================
# route.tcl  global and detailed routing, antennas and fill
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
set_extraction_rules_file $kit_platform/rcx_patterns.rules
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
detailed_route -output_drc $output/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------
# Wire and cut resistance come from the technology LEF: with the rules
# file's own the extraction read setup up to 1 ns better than sign-off's, and
# the repair stopped short of it.
set extract_args [list -lef_res -ext_model_file $kit_platform/rcx_patterns.rules]
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin \
  -hold_margin $routed_hold_margin -extract_args $extract_args

# Scan shift paths get hold repair on the routes too, because routing moves
# them as far as the func paths. The func constraints come back afterwards.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 1 -hold_margin $routed_hold_margin -skip_design -extract_args $extract_args
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
puts "route: antenna check on the detailed routes"
check_antennas -report_file $output/antenna.rpt
check_wiring
detailed_route -check_only -output_drc $output/drc_final.rpt -verbose 1

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------
extract_parasitics -for_timing {*}$extract_args
puts "route: routed timing, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_verilog $output/$::design_top.v
write_stage $output
