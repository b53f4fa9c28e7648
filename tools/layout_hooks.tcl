# ============================================================================
# layout_hooks.tcl  layout steps that take laypnr's own commands and options
# ============================================================================
# The stage scripts in flow/ call these procedures by their own names. Another
# layout tool replaces this file, not the stage scripts.

# Clock tree: the kit's fanout limit binds the leaves, and the skew bound
# keeps the builder from spending skew on timing. No gate is cloned, so that
# each root gate stays one instance. Given nets, the builder works below
# them only and keeps what stands above.
proc build_clock_tree {cluster_size max_skew max_sink_slew buffer_distance {clock_nets {}}} {
  set options {}
  if {$buffer_distance > 0} {
    lappend options -distance_between_buffers $buffer_distance
  }
  if {[llength $clock_nets]} {
    lappend options -clk_nets $clock_nets
  }
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew \
    -max_sink_slew $max_sink_slew {*}$options -apply_ndr none -no_gate_clones
}

# Evens out the routed clock tree against its extraction, rerouting what it
# changes; a round that does not gain is undone.
proc even_routed_clock_tree {max_skew extract_args} {
  repair_clock_tree -max_skew $max_skew -no_timing -extract_args $extract_args
}

# Core of ROWS rows and SITES sites with INSET um of die all round, the
# core's corner off the site grid if the inset needs it.
proc initialize_core {site inset rows sites} {
  initialize_floorplan -site $site -core_space $inset -rows $rows -sites $sites
}

# Holds one net to a layer range in global and detailed routing.
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# Rules file that the estimates on global routes read.
proc set_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Detailed routing, bounded in wall-clock seconds.
proc route_nets {drc_report seconds} {
  detailed_route -output_drc $drc_report -droute_time_limit $seconds -verbose 1
}

# Wiring check and a design-rule check of the routes without rerouting.
proc check_routes {drc_report} {
  check_wiring
  detailed_route -check_only -output_drc $drc_report -verbose 1
}

# Repair on extracted routes, rerouting what it changes; each round is kept
# only if it gains. MODE is design (setup, hold and limits) or hold.
proc repair_on_routes {mode rounds setup_margin hold_margin extract_args} {
  if {$mode eq "hold"} {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -skip_design -extract_args $extract_args
  } else {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
      -extract_args $extract_args
  }
}
