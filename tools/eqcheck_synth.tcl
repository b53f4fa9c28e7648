# ============================================================================
# eqcheck_synth.tcl  synthesis with inner stages for eqcheck
# ============================================================================

# The project's synthesis script runs unchanged; its synthesize call also
# writes the inner stages that guide eqcheck.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQCHECK_STAGES)
}
source [file dirname [info script]]/synth.tcl
