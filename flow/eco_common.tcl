# ============================================================================
# eco_common.tcl  sign-off's extraction and the slacks read on it
# ============================================================================
# Sourced by eco.tcl and final_timing.tcl, which set flow_dir and output.

# ----------------------------------------------------------------------------
# Sign-off's extraction
# ----------------------------------------------------------------------------
# The stage's input DEF is extracted, before the session changes anything,
# and the SPEF is read before the constraints, as sign-off reads them: the
# port delays count from the mean clock arrival, which the SDC takes when it
# is read.
proc read_extracted {name} {
  global output
  set def $::env(FLOW_IN)/$::design_top.def
  set spef $output/$name.spef
  if {[catch {exec env FLOW_SETTINGS=$::env(FLOW_SETTINGS) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
                 timeout 1800 openroad -exit -no_init -no_splash -threads 8 \
                 $::flow_dir/extract.tcl > $output/$name.log 2>@1} message]} {
    error "eco: extraction $name failed: $message"
  }
  # Each corner reads a copy of its own, with the capacitance scaled as
  # sign-off scales it for the corner; read a second time under the same
  # name, the slow corner's annotation read 0.36 ns of setup too good.
  foreach {corner scale} $::extraction_c_scale {
    scaled_spef $spef $spef.$corner $scale
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Worst slack in ns; the timer gives seconds.
proc worst {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e9}
}

# Setup and hold in func, hold in shift, the data pins over a slew or
# capacitance limit and the clock pins over the clock path's slew limit; the
# func constraints stay loaded.
proc slacks {} {
  set setup [worst max]
  set hold  [worst min]
  # Clock pins over the clock path's limit are counted apart: repair leaves
  # clock nets alone, and sign-off holds them to the data limit only.
  set clock_pins [llength [clock_slew_misses]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] - $clock_pins}]
  read_sdc $::shift_sdc
  set_propagated_clock [all_clocks]
  set shift_hold [worst min]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  list $setup $hold $shift_hold $limits $clock_pins
}

# The test ports are constant under either mode's case analysis, so repair
# would leave their nets unbuffered, while sign-off holds them to the slew
# limit all the same: repair sees them free.
proc repair_limits {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}


# Clock pins over the clock path's slew limit, from the timer's report.
# They are counted apart from the data pins and not repaired: a repeater on
# a routed trunk moved its branch's arrival and cost 0.4 ns of setup.
proc clock_slew_misses {} {
  set file $::output/clock_slew.rpt
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      if {$limit < $::max_transition && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}
