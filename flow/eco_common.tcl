# ============================================================================
# eco_common.tcl  sign-off's extraction and the slacks read on it
# ============================================================================
# Sourced by eco.tcl and final_timing.tcl, which set flow_dir and output.

# ----------------------------------------------------------------------------
# Sign-off's extraction
# ----------------------------------------------------------------------------
proc read_extracted {name} {
  global output
  set def $output/$name.def
  set spef $output/$name.spef
  write_def $def
  if {[catch {exec env FLOW_SETTINGS=$::env(FLOW_SETTINGS) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
                 timeout 1800 openroad -exit -no_init -no_splash -threads 8 \
                 $::flow_dir/extract.tcl > $output/$name.log 2>@1} message]} {
    error "eco: extraction $name failed: $message"
  }
  file delete $def
  # Each corner reads a file of its own name: read a second time under the
  # same name, the slow corner's annotation read 0.36 ns of setup too good.
  file copy -force $spef $spef.fast
  read_spef -corner slow $spef
  read_spef -corner fast $spef.fast
  file delete $spef $spef.fast
}

# Worst slack in ns; the timer gives seconds.
proc worst {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e9}
}

# Setup and hold in func, hold in shift, and the pins over a slew or
# capacitance limit; the func constraints stay loaded.
proc slacks {} {
  set setup [worst max]
  set hold  [worst min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_sdc $::shift_sdc
  set_propagated_clock [all_clocks]
  set shift_hold [worst min]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  list $setup $hold $shift_hold $limits
}

# The test ports are constant under either mode's case analysis, so repair
# would leave their nets unbuffered, while sign-off holds them to the slew
# limit all the same: repair sees them free.
proc repair_limits {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

