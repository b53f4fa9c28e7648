# ============================================================================
# place.tcl  timing-driven global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_stage $::env(FLOW_IN)
read_timing_setup

set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Macro capture flops
# ----------------------------------------------------------------------------
# A macro read leaves no time for wire. Each flop that takes a macro output
# alone is put at its pin, just outside the halo, and held there through
# global placement, which would otherwise pull it to its readers and buffer
# the long net. Detailed placement legalizes it where it stands.
set block [ord::get_db_block]
set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$macro getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    lassign [$output getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    set flop_height [um [[$flop getMaster] getHeight]]
    if {[um $pin_y] < ($macro_y0 + $macro_y1) / 2.0} {
      set y [expr {$macro_y0 - $macro_halo - $flop_height}]
    } else {
      set y [expr {$macro_y1 + $macro_halo}]
    }
    $flop setLocation $pin_x [dbu $y]
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
  }
}
puts "place: [llength $capture_flops] macro capture flops held at their pins"

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# The timing-driven placer buffers the tie nets, which the timer holds
# constant and never repairs again, so they stay out of its reach here and
# repair_design splits them by place later.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
set_dont_touch $tie_nets
puts "place: [llength $tie_nets] tie nets held from the placer's repair"

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}
unset_dont_touch $tie_nets

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage $::env(FLOW_OUT)
