# ============================================================================
# views_spef.tcl  extraction of the final layout scaled to one corner
# ============================================================================
# tclsh flow/views_spef.tcl CORNER FROM TO, with FLOW_SETTINGS set.

source [file dirname [info script]]/common.tcl

lassign $argv corner from to
if {![dict exists $extraction_c_scale $corner]} {
  error "views_spef: no capacitance scale for corner '$corner' in $::env(FLOW_SETTINGS)"
}
scaled_spef $from $to.part [dict get $extraction_c_scale $corner]
file rename -force $to.part $to
puts "views_spef: $to, capacitance x [dict get $extraction_c_scale $corner], [file size $to] bytes"
