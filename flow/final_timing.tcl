# ============================================================================
# final_timing.tcl  timing of the final layout on sign-off's extraction
# ============================================================================
# A session of its own: the final database, its extraction by extract.tcl,
# one SPEF file for each corner, then setup and hold in both modes, the
# pins over a slew or capacitance limit and the clock pins over the clock
# path's slew limit, each by name.

source [file dirname [info script]]/post_place.tcl
set flow_dir [file dirname [file normalize [info script]]]

read_kit_corners
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set output $::env(FLOW_OUT)
file mkdir $output

source $flow_dir/eco_common.tcl
read_extracted extracted
lassign [slacks] setup hold shift_hold limits clock_misses
puts [format "final_timing: on sign-off's extraction: setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
        $setup $hold $shift_hold]
puts "final_timing: data pins over a slew or capacitance limit $limits"

# Clock pins, both modes
puts "final_timing: clock pins over the clock path's slew limit [llength $clock_misses]"
foreach row $clock_misses {
  lassign $row pin slew limit
  puts [format "final_timing: clock pin over its slew limit %s %.3f ns (limit %.2f)" $pin $slew $limit]
}
lassign [lindex [clock_pins_over 0.0] 0] worst_pin worst_slew
puts [format "final_timing: worst clock pin slew %.3f ns at %s" $worst_slew $worst_pin]
report_checks -path_delay max -group_path_count 5 -corner slow
report_checks -path_delay min -group_path_count 5 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns

# The stage's result is the database it read, linked, and dated now: the
# link shares the final database's date, which is older than this stage's
# input stamp, and make then ran the stage again on every call.
file delete -force $output/$::design_top.odb
file link -hard $output/$::design_top.odb $::env(FLOW_IN)/$::design_top.odb
file mtime $output/$::design_top.odb [clock seconds]
