# ============================================================================
# clock_report.tcl  skew, insertion delay and macro lead, slow corner
# ============================================================================

source [file dirname [info script]]/post_place.tcl
source [file dirname [info script]]/extract.tcl

proc latency {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

# Worst slack into each macro's inputs, setup and hold, both corners, in the
# mode whose constraints are loaded. A pin that no path reaches gives none.
proc macro_input_slacks {macros} {
  set result {}
  foreach macro $macros {
    set setup 1e30
    set hold 1e30
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [is_sink $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $iterm]
      foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20} {
          set $kind [expr {min([set $kind], $value)}]
        }
      }
    }
    dict set result [$macro getName] [list $setup $hold]
  }
  return $result
}

# Both corners are read for the macro input slacks; clock arrivals are the
# late ones, which the slow corner gives.
read_kit_corners
read_def $::env(CHECK_DEF)
source $kit_rc_script

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Routed layouts are extracted; a placement gets the estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction reaches the timer only through a SPEF file; without that the
# routed wires had no parasitics at all, and insertion read 1.62 ns where
# sign-off reads 3.8 ns. Each corner reads its own copy, with the capacitance
# that sign-off gives the corner.
set spef [file rootname $::env(CLOCK_REPORT)].spef
set child [info exists ::env(MACRO_SLACK_OUT)]
if {$routed} {
  if {!$child} {
    extract_as_signoff $spef
    foreach {corner scale} $extraction_c_scale {
      scaled_spef $spef $spef.$corner $scale
    }
    file delete $spef
  }
  foreach {corner scale} $extraction_c_scale {
    read_spef -corner $corner $spef.$corner
  }
  set parasitics "extracted as sign-off extracts"
} else {
  set_cut_resistance
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1

# The shift mode's slacks come from a session of their own, on the same
# extraction: OpenROAD can't take the shift constraints over the func ones.
if {$child} {
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set handle [open $::env(MACRO_SLACK_OUT).part w]
  dict for {name values} [macro_input_slacks $macros] {
    puts $handle "$name $values"
  }
  close $handle
  file rename -force $::env(MACRO_SLACK_OUT).part $::env(MACRO_SLACK_OUT)
  exit 0
}
set shift_out [file rootname $::env(CLOCK_REPORT)].shift_slack
file delete -force $shift_out
set shift_log [file rootname $::env(CLOCK_REPORT)].shift.log
set shift_pid [exec env MACRO_SLACK_OUT=$shift_out timeout 1200 openroad -exit -no_init -no_splash -threads 4 \
                 [info script] > $shift_log 2>@1 &]

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# ----------------------------------------------------------------------------
# Every sink
# ----------------------------------------------------------------------------
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock $clock_port, slow corner, late arrival of the rising edge, $parasitics"
puts $report [format "%-60s %-8s %10s" sink kind "latency ns"]
set flop_latencies {}
set insertion 0.0
set worst_sink -
set sink_count 0
foreach item [clock_nets $clock_port] {
  lassign $item net leaf
  if {!$leaf} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_sink $iterm]} {
      continue
    }
    incr sink_count
    set value [latency $iterm]
    set name [get_full_name [sta_pin $iterm]]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
    if {$kind eq "flop"} {
      lappend flop_latencies $value
    }
    if {$value > $insertion} {
      set insertion $value
      set worst_sink $name
    }
    puts $report [format "%-60s %-8s %10.3f" $name $kind $value]
  }
}

# ----------------------------------------------------------------------------
# Macro lead over the capture flops
# ----------------------------------------------------------------------------
# Flops whose D pin a macro output reaches through up to depth logic cells,
# since a read capture can have a buffer or a 2:1 mux ahead of its flop
proc capture_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
      continue
    }
    if {$depth > 0} {
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          lappend flops {*}[capture_flops [$next getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

set macro_rows {}
foreach macro $macros {
  set macro_latency -1e9
  set macro_slew 0.0
  foreach iterm [$macro getITerms] {
    if {[is_sink $iterm] && [$iterm getNet] ne "NULL"} {
      set macro_latency [expr {max($macro_latency, [latency $iterm])}]
      set macro_slew [expr {max($macro_slew, [get_property [sta_pin $iterm] slew_max_rise])}]
    }
  }
  set leads {}
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach flop [capture_flops $net 3] {
      lappend leads [expr {[latency [$flop findITerm CLK]] - $macro_latency}]
    }
  }
  dict set macro_rows [$macro getName] [list $macro_latency $macro_slew $leads]
}

set slacks_func [macro_input_slacks $macros]

# The shift session's figures, or none if it failed.
set waited 0
while {![file exists $shift_out] && $waited < 1200} {
  if {[catch {exec ps -o stat= -p $shift_pid} state] || [string match Z* $state]} {
    break
  }
  after 5000
  incr waited 5
}
set slacks_shift {}
if {[file exists $shift_out]} {
  set handle [open $shift_out]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name setup hold
    dict set slacks_shift $name [list $setup $hold]
  }
  close $handle
  file delete $shift_out
}
if {$routed} {
  foreach {corner scale} $extraction_c_scale {
    file delete $spef.$corner
  }
}

proc slack_text {value} {
  if {$value > 1e20} {
    return -
  }
  format %.3f $value
}

set misses {}
set lead_lines {}
foreach macro $macros {
  set name [$macro getName]
  lassign [dict get $macro_rows $name] macro_latency macro_slew leads
  lassign [dict get $slacks_func $name] setup_func hold_func
  if {[dict exists $slacks_shift $name]} {
    lassign [dict get $slacks_shift $name] setup_shift hold_shift
  } else {
    lappend misses "$name: no shift-mode slack read (see [file tail $shift_log])"
    set setup_shift 1e30
    set hold_shift 1e30
  }
  set setup [expr {min($setup_func, $setup_shift)}]
  set hold  [expr {min($hold_func, $hold_shift)}]
  if {![llength $leads] || $macro_latency < -1e8} {
    lappend misses "$name: no clock pin or capture flop found"
    continue
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most  [tcl::mathfunc::max {*}$leads]
  lappend lead_lines [format "%-40s %8.3f %8.3f %8.3f %6d %8.3f %8s %8s" $name $macro_latency $least $most \
                        [llength $leads] $macro_slew [slack_text $setup] [slack_text $hold]]
  if {$least < $macro_lead_min} {
    lappend misses [format "%s: lead %.3f ns, under %.2f" $name $least $macro_lead_min]
  }
  # A lead above the usual range stands only where the macro's inputs meet
  # setup and hold in both modes at both corners.
  if {$most > $macro_lead_max} {
    if {$setup > 1e20 || $hold > 1e20} {
      lappend misses [format "%s: lead up to %.3f ns, over %.2f, and no timed path into its inputs" \
                        $name $most $macro_lead_max]
    } elseif {min($setup, $hold) < $macro_input_slack_min} {
      lappend misses [format "%s: lead up to %.3f ns, over %.2f, with input slack %.3f ns (setup %.3f, hold %.3f) under %.3f" \
                        $name $most $macro_lead_max [expr {min($setup, $hold)}] $setup $hold $macro_input_slack_min]
    }
  }
  if {$macro_slew > $macro_clock_slew_max} {
    lappend misses [format "%s: clock pin transition %.3f ns, over %.3f" $name $macro_slew $macro_clock_slew_max]
  }
}
puts $report ""
puts $report "input slack: worst into the macro's inputs over func and shift, slow and fast corners"
puts $report [format "%-40s %8s %8s %8s %6s %8s %8s %8s" macro "latency" "lead min" "lead max" flops "slew ns" \
                "setup" "hold"]
foreach line $lead_lines {
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Reset arrival
# ----------------------------------------------------------------------------
# The synchronized reset reaches every load within half the period after
# the synchronizer's clock pin, so that recovery keeps half a period too.
set reset_mux [find_instance $reset_driver]
# the synchronizer's flop, through any repair buffer in front of the mux
set reset_source [[driver_of [[$reset_mux findITerm A0] getNet]] getInst]
while {[string match $reset_buffer_pattern [[$reset_source getMaster] getName]]} {
  set reset_source [[driver_of [[$reset_source findITerm A] getNet]] getInst]
}
set reset_clock [latency [$reset_source findITerm CLK]]
set reset_loads {}
set queue [list [output_net $reset_mux]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match $reset_buffer_pattern [[$inst getMaster] getName]]} {
      lappend queue [output_net $inst]
    } else {
      lappend reset_loads $iterm
    }
  }
}
set reset_latest -1e9
set reset_pin -
set recovery 1e30
foreach iterm $reset_loads {
  set pin [sta_pin $iterm]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival > $reset_latest} {
    set reset_latest $arrival
    set reset_pin [get_full_name $pin]
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    set recovery [expr {min($recovery, $slack)}]
  }
}
set reset_limit [expr {[get_property [get_clocks $clock_port] period] / 2.0}]
set reset_delay [expr {$reset_latest - $reset_clock}]
if {![llength $reset_loads]} {
  lappend misses "no load found on the reset net of $reset_driver"
} elseif {$reset_delay > $reset_limit} {
  lappend misses [format "reset %.3f ns after the clock pin of %s at %s, over %.3f" $reset_delay \
                    [$reset_source getName] $reset_pin $reset_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set macro_count [llength $macros]
if {![llength $flop_latencies]} {
  puts "clock_report: FAIL, no flop sink found on $clock_port"
  exit 1
}
set skew [expr {[tcl::mathfunc::max {*}$flop_latencies] - [tcl::mathfunc::min {*}$flop_latencies]}]
if {$skew > $clock_skew_max} {
  lappend misses [format "skew %.3f ns over every flop, over %.2f" $skew $clock_skew_max]
}
if {$insertion > $clock_insertion_max} {
  lappend misses [format "insertion %.3f ns at %s, over %.2f" $insertion $worst_sink $clock_insertion_max]
}
if {$macro_count != $macro_count_expected} {
  lappend misses "$macro_count macros found, $macro_count_expected expected"
}
puts "clock_report: $sink_count sinks, [llength $flop_latencies] flops, $macro_count macros, $parasitics"
puts [format "clock_report: flop latency %.3f to %.3f ns, skew %.3f ns (limit %.2f)" \
        [tcl::mathfunc::min {*}$flop_latencies] [tcl::mathfunc::max {*}$flop_latencies] $skew $clock_skew_max]
puts [format "clock_report: insertion %.3f ns at %s (limit %.2f)" $insertion $worst_sink $clock_insertion_max]
puts [format "clock_report: %-40s %8s %8s %8s %6s %8s %8s %8s" macro "latency" "lead min" "lead max" flops "slew" \
        "setup" "hold"]
foreach line $lead_lines {
  puts "clock_report: lead $line"
}
puts [format "clock_report: reset %.3f ns after the clock pin of %s, at %s (limit %.3f), %d loads, worst slack %s ns" \
        $reset_delay [$reset_source getName] $reset_pin $reset_limit [llength $reset_loads] [slack_text $recovery]]
foreach miss $misses {
  puts "clock_report: MISS $miss"
}
if {[llength $misses]} {
  puts "clock_report: FAIL, [llength $misses] misses"
  exit 1
}
puts "clock_report: PASS"
