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
# capacitance limit in func, and the clock pins over the clock path's slew
# limit in either mode as {pin slew limit} rows; the func constraints stay
# loaded.
proc slacks {} {
  set setup [worst max]
  set hold  [worst min]
  set clock_misses [clock_slew_misses func]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      - [llength $clock_misses]}]
  read_sdc $::shift_sdc
  set_propagated_clock [all_clocks]
  set shift_hold [worst min]
  foreach row [clock_slew_misses shift] {
    if {[lsearch -exact -index 0 $clock_misses [lindex $row 0]] < 0} {
      lappend clock_misses $row
    }
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  # Not every timer holds clock pins to a -clock_path limit (OpenROAD's
  # report left a 0.49 ns clock pin out), so the clock nets are walked too.
  set limit [clock_path_limit]
  foreach row [clock_pins_over $limit] {
    lassign $row pin slew
    if {[lsearch -exact -index 0 $clock_misses $pin] < 0} {
      lappend clock_misses [list $pin $slew $limit]
    }
  }
  list $setup $hold $shift_hold $limits [lsort -real -decreasing -index 1 $clock_misses]
}

# Tightest set_max_transition -clock_path of the func and shift constraints.
proc clock_path_limit {} {
  set limits {}
  foreach sdc [list $::env(FLOW_SDC) $::shift_sdc] {
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> value]
          || [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
        lappend limits $value
      }
    }
    close $handle
  }
  if {![llength $limits]} {
    error "no set_max_transition -clock_path in $::env(FLOW_SDC) or $::shift_sdc"
  }
  tcl::mathfunc::min {*}$limits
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

# Clock pins over the clock path's slew limit in the loaded mode, from the
# timer's report: a pin over a limit tighter than the data limit is on a
# clock path. The slew is read again at full precision.
proc clock_slew_misses {mode} {
  set file $::output/clock_slew_$mode.rpt
  report_check_types -max_slew -violators > $file
  set rows {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      if {$limit < $::max_transition && [lsearch -exact -index 0 $rows $pin] < 0} {
        if {[catch {get_property [get_pins $pin] slew_max} exact]} {
          set exact $slew
        }
        lappend rows [list $pin $exact $limit]
      }
    }
  }
  close $handle
  return $rows
}
