# ============================================================================
# cts.tcl  clock tree, macro lead, repair after the tree
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
read_timing_setup

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root gates at the die centre
# ----------------------------------------------------------------------------
# The clock comes down the notch from the north pin. The root gates stand
# in the notch at the die's mid height, one row apart, so that every unit's
# subtree starts from the centre.
set clock_pin_box [box_um [[$block findBTerm $clock_port] getBBox]]
set clock_x [expr {([lindex $clock_pin_box 0] + [lindex $clock_pin_box 2]) / 2.0}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match $root_gate_pattern [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
foreach gate $root_gates {
  set y [expr {$centre_y + ([lsearch $root_gates $gate] - [llength $root_gates] / 2) * $row_height}]
  $gate setLocation [dbu $clock_x] [dbu $y]
  $gate setPlacementStatus PLACED
}
puts "cts: [llength $root_gates] root gates moved to x $clock_x um, y $centre_y um"

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The trunk rule is assigned below, net by net, so the builder adds none.
build_clock_tree $cts_cluster_size $cts_max_skew $cts_max_sink_slew $cts_buffer_distance
set_propagated_clock [all_clocks]

# The tree's first buffer stands right under the clock pin, so that the clock
# comes straight down on Metal4; beside it, the router jogged at the pin at
# the default width.
set clock_pin_x [dbu $clock_x]
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  set root_buffer [$iterm getInst]
  set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  lassign [$root_buffer getLocation] buffer_x buffer_y
  set pin_offset [expr {([[lindex $pin_box 0] xMin] + [[lindex $pin_box 0] xMax]) / 2}]
  $root_buffer setLocation [expr {$clock_pin_x - $pin_offset}] $buffer_y
  $root_buffer setPlacementStatus PLACED
  puts "cts: [$root_buffer getName] moved under the clock pin"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------
# Each macro's clock pins get a buffer of their own beside the macro. Its
# input climbs the tree one level at a time, until the macro's smallest lead
# over its capture flops reaches the target, so the macro is clocked early
# and the flops keep the balanced tree. A level whose net is already at the
# fanout limit is passed over.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

proc macro_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[is_sink $iterm] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc macro_lead {macro clock_pins} {
  set macro_arrival -1e9
  foreach iterm [macro_clock_pins $macro] {
    set macro_arrival [expr {max($macro_arrival, [pin_arrival $iterm])}]
  }
  set lead 1e9
  foreach iterm $clock_pins {
    set lead [expr {min($lead, [pin_arrival $iterm] - $macro_arrival)}]
  }
  return $lead
}

# Net at the input of the buffer that drives this net. The climb stops at
# clock gates, inverters and the mux, which a macro must stay below.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return NULL
    }
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

# A tree buffer whose only load was the macro is left driving nothing.
proc remove_idle {net} {
  if {[load_count $net]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        remove_idle $input
      }
      return
    }
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set capture {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        dict lappend capture [$macro getName] [[$iterm getInst] findITerm CLK]
      }
    }
  }
}

set lead_count 0
set lead_buffers {}
dict for {name clock_pins} $capture {
  set macro [$block findInst $name]
  incr lead_count
  set pins [macro_clock_pins $macro]
  set leaves [lsort -unique [lmap iterm $pins {$iterm getNet}]]
  set pin_names [lmap iterm $pins {get_pins $name/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell $lead_buffer -load_pins $pin_names -load_pins_on_diff_nets \
                -buffer_name macro_clock_$lead_count -net_name macro_clock_net_$lead_count]
  set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
  lappend lead_buffers $buffer
  # the two ports' clock pins of a dual-port macro can hang on two leaves
  foreach leaf $leaves {
    if {$leaf ne [$buffer_input getNet]} {
      remove_idle $leaf
    }
  }
  estimate_parasitics -placement
  set lead [macro_lead $macro $clock_pins]
  set levels 0
  set net [$buffer_input getNet]
  while {$lead < $macro_lead_target && $levels < $lead_levels_max} {
    set net [parent_net $net]
    if {$net eq "NULL"} {
      break
    }
    if {[load_count $net] >= $max_fanout} {
      continue
    }
    set left [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    remove_idle $left
    incr levels
    estimate_parasitics -placement
    set lead [macro_lead $macro $clock_pins]
  }

  # A level can lead too far, so buffers in series take some of it back.
  set padding 0
  while {$lead > $macro_lead_target + 0.10 && $padding < $lead_levels_max} {
    incr padding
    set head [insert_buffer -buffer_cell $lead_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
                -buffer_name macro_clock_${lead_count}_pad -net_name macro_clock_net_${lead_count}_pad]
    lappend lead_buffers $head
    set buffer $head
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set lead [macro_lead $macro $clock_pins]
  }
  puts [format "cts: lead %-40s %2d levels up, %d in series %6.3f ns" $name $levels $padding $lead]
}
puts "cts: $lead_count macro clock buffers"

# ----------------------------------------------------------------------------
# Root gate outputs
# ----------------------------------------------------------------------------
# A macro buffer can climb to a root gate's own output, and the weak gate then
# drove its loads at 1.9 ns. A strong buffer takes all of them over, which
# delays both branches alike and keeps the lead.
foreach gate $root_gates {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [load_count [$output getNet]] < 2} {
    continue
  }
  set net [$output getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set drive [insert_buffer -buffer_cell $gate_buffer -load_pins $pins \
               -buffer_name [$gate getName]_drive -net_name [$gate getName]_drive_net]
  lappend lead_buffers $drive
  # The buffer stands beside its gate: placed at the loads, it left the weak
  # gate a long wire, whose transition reached 0.53 ns.
  set drive_inst [$block findInst [get_full_name $drive]]
  lassign [$gate getLocation] gate_x gate_y
  $drive_inst setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  $drive_inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Later repair would size or remove the macro clock buffers and lose the lead.
foreach buffer $lead_buffers {
  set_dont_touch $buffer
}
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule and layers
# ----------------------------------------------------------------------------
create_ndr -name $trunk_rule -width *$trunk_width_factor -spacing *$trunk_spacing_factor
set trunk_count 0
foreach item [clock_nets $clock_port] {
  lassign $item net leaf
  if {!$leaf} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    keep_net_on_layers [$net getName] $trunk_layers
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets on $trunk_layers at $trunk_width_factor x width and spacing"

# ----------------------------------------------------------------------------
# Port budgets and repair after the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The test ports are constant under case analysis, so their nets get their
# buffers with the ports seen free.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Scan paths between units behind different root gates miss hold, and in the
# func mode scan_en hides them from repair, so hold is repaired in the shift
# mode too before the func constraints come back.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

connect_supplies
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(FLOW_OUT)
