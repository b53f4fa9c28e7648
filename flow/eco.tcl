# ============================================================================
# eco.tcl  repair on sign-off's extraction, fill and final checks
# ============================================================================
# Each round extracts the routed layout as sign-off does (extract.tcl, in
# OpenROAD), repairs setup and hold in both modes on that extraction, places
# the new and changed cells, and routes again only the nets that they touch.

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_estimate_rules $extraction_rules
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]
set output $::env(FLOW_OUT)
file mkdir $output
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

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

# Instances with their master and place, to find what a repair changed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Nets of every instance that is new, resized or moved.
proc touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set round 0
while 1 {
  incr round
  read_extracted extracted_$round
  lassign [slacks] setup hold shift_hold limits
  puts [format "eco: round %d on sign-off's extraction: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d pins over limits" \
          $round $setup $hold $shift_hold $limits]
  if {($setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $limits == 0) || $round > $eco_rounds} {
    break
  }
  set before [cell_state]
  global_route -start_incremental
  if {$limits > 0} {
    repair_limits
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  detailed_placement
  set nets [touched_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round touched [llength $nets] nets"
  connect_supplies
  global_route -end_incremental -congestion_report_file $output/congestion_eco_$round.rpt
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  route_nets $output/drc_eco_$round.rpt $route_time_limit
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
puts "eco: antenna check on the detailed routes"
check_antennas -report_file $output/antenna.rpt
check_routes $output/drc_final.rpt

# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "eco: unrouted net [$net getName]"
    }
  }
}
puts "eco: unrouted nets $unrouted"

# ----------------------------------------------------------------------------
# Timing on sign-off's extraction
# ----------------------------------------------------------------------------
read_extracted extracted_final
lassign [slacks] setup hold shift_hold limits
puts [format "eco: final on sign-off's extraction: setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
        $setup $hold $shift_hold]
puts "eco: pins over a slew or capacitance limit $limits"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_verilog $output/$::design_top.v
write_stage $output
