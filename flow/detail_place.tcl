# ============================================================================
# detail_place.tcl  repair, timing optimization and legal placement
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_stage $::env(FLOW_IN)
read_timing_setup

set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]

# ----------------------------------------------------------------------------
# Repair and legal placement, in two rounds
# ----------------------------------------------------------------------------
# Repair buffers can land over macros and move far when legalized, so the
# second round repairs the legal placement again. repair_design also builds
# the buffer tree of scan_en under the fanout limit.
set_placement_padding -global -left $place_padding -right $place_padding
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

connect_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(FLOW_OUT)
