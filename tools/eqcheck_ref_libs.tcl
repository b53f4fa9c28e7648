# ============================================================================
# eqcheck_ref_libs.tcl  Liberty files for the reference, one a line
# ============================================================================

source $::env(FLOW_SETTINGS)

foreach lib [list $kit_slow_lib {*}$macro_slow_libs] {
  puts $lib
}
