# ============================================================================
# clock_report.tcl  skew, insertion delay and macro lead, slow corner
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $kit_slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $kit_rc_script
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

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
# sign-off reads 3.8 ns.
if {$routed} {
  set_extraction_cuts
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  scaled_spef $spef $spef.slow [dict get $extraction_c_scale slow]
  read_spef $spef.slow
  file delete $spef $spef.slow
  set parasitics "extracted as sign-off extracts"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_worst_slack -max

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc latency {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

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
set misses {}
set lead_lines {}
set macro_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  incr macro_count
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
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend leads [expr {[latency [[$iterm getInst] findITerm CLK]] - $macro_latency}]
      }
    }
  }
  set name [$macro getName]
  if {![llength $leads] || $macro_latency < -1e8} {
    lappend misses "$name: no clock pin or capture flop found"
    continue
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most  [tcl::mathfunc::max {*}$leads]
  lappend lead_lines [format "%-40s %8.3f %8.3f %8.3f %6d %8.3f" $name $macro_latency $least $most [llength $leads] $macro_slew]
  if {$least < $macro_lead_min || $most > $macro_lead_max} {
    lappend misses [format "%s: lead %.3f to %.3f ns, outside %.2f to %.2f" $name $least $most $macro_lead_min $macro_lead_max]
  }
  if {$macro_slew > $macro_clock_slew_max} {
    lappend misses [format "%s: clock pin transition %.3f ns, over %.3f" $name $macro_slew $macro_clock_slew_max]
  }
}
puts $report ""
puts $report [format "%-40s %8s %8s %8s %6s %8s" macro "latency" "lead min" "lead max" flops "slew ns"]
foreach line $lead_lines {
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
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
foreach line $lead_lines {
  puts "clock_report: lead $line"
}
foreach miss $misses {
  puts "clock_report: MISS $miss"
}
if {[llength $misses]} {
  puts "clock_report: FAIL, [llength $misses] misses"
  exit 1
}
puts "clock_report: PASS"
