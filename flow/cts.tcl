# ============================================================================
# cts.tcl  planned clock top, tree, macro lead, repair after the tree
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
read_timing_setup

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]

set block [ord::get_db_block]

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock network queries
# ----------------------------------------------------------------------------
proc is_clock_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

# Sinks below a net, through buffers and, unless told otherwise, clock gates.
proc sinks_below {net {through_gates 1}} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {![[$inst getMaster] isBlock] && ($through_gates || ![is_clock_gate $inst])} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Floorplan queries
# ----------------------------------------------------------------------------
set clock_pin_box [box_um [[$block findBTerm $clock_port] getBBox]]
set clock_x [expr {([lindex $clock_pin_box 0] + [lindex $clock_pin_box 2]) / 2.0}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
read_rows

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
  }
}

# The slice stack's trunk gap lies between the west and east coefficient
# columns of the first slice.
set first_slice [lindex $slice_order 0]
lassign [box_um [[find_instance u_kernel/u_slice_$first_slice/u_coef_0/u_macro] getBBox]] - - west_x1
lassign [box_um [[find_instance u_kernel/u_slice_$first_slice/u_coef_1/u_macro] getBBox]] east_x0
set gap_x [expr {($west_x1 + $east_x0) / 2.0}]

puts [format "cts: clock pin at x %.2f um, centre y %.2f um, slice trunk gap at x %.2f um" $clock_x $centre_y $gap_x]

# A vertical run is clear where no macro lies across it, because Metal4 is
# blocked over the macros; horizontal runs take Metal5 over them.
proc vertical_clear {x y0 y1} {
  set low  [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      return 0
    }
  }
  return 1
}

# Points of an L-shaped path from one place to another: along the start's
# row to a clear column, along it, and along the end's row. Of the columns
# at the end, in the slice trunk gap and in the clock notch, the shortest
# clear one is taken.
proc trunk_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {abs($y1 - $y0) < 2.0 * $::row_height} {
    return [list $from $to]
  }
  set best {}
  set best_length 1e12
  foreach column [list $x1 $::gap_x $::clock_x $x0] {
    if {![vertical_clear $column $y0 $y1]} {
      continue
    }
    set length [expr {abs($column - $x0) + abs($y1 - $y0) + abs($x1 - $column)}]
    if {$length < $best_length - 1.0} {
      set best_length $length
      set best [list $from [list $column $y0] [list $column $y1] $to]
    }
  }
  if {![llength $best]} {
    puts "cts: no clear column from $from to $to, the trunk takes the slice gap"
    set best [list $from [list $::gap_x $y0] [list $::gap_x $y1] $to]
  }
  return $best
}

# Buffer places along a path, the ends left out: each bend that is not
# close to an end, and enough points between to keep the trunk distance.
proc trunk_buffer_points {path} {
  set points {}
  set previous [lindex $path 0]
  set corners [lrange $path 1 end]
  foreach corner $corners {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {int(ceil($length / $::trunk_buffer_distance))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set share [expr {double($piece) / $pieces}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    if {$corner ne [lindex $path end] && $length > 50.0} {
      lappend points $corner
    }
    set previous $corner
  }
  return $points
}

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
# Root gates take the mux output and match the pattern; every other kit
# gate gates a bank and goes beside it.
set mux [find_instance $clock_mux]
set root_net [output_net $mux]
set root_gates {}
set bank_gates {}
foreach item [clock_nets $clock_port] {
  lassign $item net leaf
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
      continue
    }
    if {$net eq $root_net && [string match $root_gate_pattern [$inst getName]]} {
      lappend root_gates $inst
    } else {
      lappend bank_gates $inst
    }
  }
}
set root_gates [lsort -unique -command by_name $root_gates]
set bank_gates [lsort -unique -command by_name $bank_gates]
puts "cts: [llength $root_gates] root gates, [llength $bank_gates] bank gates"

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  place_cell $inst [um $x] [expr {[um $y] + $::row_height}]
}

# A buffer in series goes in its load's row, just west of it, so that the
# net between the two stays a pin-to-pin hop; one row apart the router took
# that hop on Metal3, below the trunk layers.
proc place_upstream {inst load} {
  lassign [$load getLocation] x y
  place_cell $inst [expr {[um $x] - [width_um $inst]}] [um $y]
}

# The feed stands beside the cell of the net nearest its macro buffer: beside
# the net's driver, far up a trunk, its wire to the macro ran 1.6 mm, and
# repair put four small buffers on it, which made the macro 1.2 ns late.
proc feed_from {feed net} {
  set input [$feed findITerm A]
  $input disconnect
  $input connect $net
  lassign [[[lindex [input_loads [output_net $feed]] 0] getInst] getLocation] target_x target_y
  set cells {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend cells [$driver getInst]
  }
  foreach iterm [input_loads $net] {
    if {[$iterm getInst] ne $feed} {
      lappend cells [$iterm getInst]
    }
  }
  set nearest ""
  set best 1e18
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $cell
    }
  }
  if {$nearest ne ""} {
    place_beside $feed $nearest
  }
}

# ----------------------------------------------------------------------------
# Root buffer, mux and root gates
# ----------------------------------------------------------------------------
# The root buffer stands under the clock pin, so that the clock comes
# straight down on Metal4. The mux, the root gates and their drive buffers
# stand in a column at the die's mid height below the pin.
set top_cells {}
set clock_net [[$block findBTerm $clock_port] getNet]
set root_buffer [insert_buffer -buffer_cell $gate_buffer -net [get_nets [$clock_net getName]] \
                   -buffer_name clock_root -net_name clock_root_net]
set root_buffer [$block findInst [get_full_name $root_buffer]]
place_cell $root_buffer [expr {$clock_x - [width_um $root_buffer] / 2.0}] [expr {$core_y1 - $row_height}]
lappend top_cells $root_buffer

place_cell $mux [expr {$clock_x - [width_um $mux] / 2.0}] $centre_y
lappend top_cells $mux

# The scan clock comes down the notch beside the clock: its port buffer, at
# the root buffer's size, stands under its pin a row below the root buffer,
# and drives the trunk to the mux.
set scan_nets [scan_clock_nets]
if {[llength $scan_nets] < 2} {
  set scan_buffer [insert_buffer -buffer_cell $gate_buffer -net [get_nets [[lindex $scan_nets 0] getName]] \
                     -buffer_name scan_clock_root -net_name scan_clock_root_net]
  set scan_buffer [$block findInst [get_full_name $scan_buffer]]
} else {
  set scan_buffer [[driver_of [lindex $scan_nets 1]] getInst]
  replace_cell [get_cells [$scan_buffer getName]] $gate_buffer
}
set scan_pin_box [box_um [[$block findBTerm $scan_clock_port] getBBox]]
set scan_x [expr {([lindex $scan_pin_box 0] + [lindex $scan_pin_box 2]) / 2.0}]
place_cell $scan_buffer [expr {$scan_x - [width_um $scan_buffer] / 2.0}] [expr {$core_y1 - 2.0 * $row_height}]
lappend top_cells $scan_buffer

# Sinks on the mux output that no gate takes get a buffer of their own, the
# top of the ungated subtree.
set subtrees {}
set ungated {}
foreach iterm [input_loads $root_net] {
  if {[lsearch -exact $root_gates [$iterm getInst]] < 0} {
    lappend ungated [sta_pin $iterm]
  }
}
set row 1
if {[llength $ungated]} {
  set buffer [insert_buffer -buffer_cell $gate_buffer -load_pins $ungated \
                -buffer_name clock_ungated -net_name clock_ungated_net]
  set buffer [$block findInst [get_full_name $buffer]]
  place_cell $buffer [expr {$clock_x + [width_um $mux] / 2.0}] $centre_y
  lappend top_cells $buffer
  lappend subtrees [list ungated $buffer]
}

foreach gate $root_gates {
  set offset [expr {($row % 2) ? ($row + 1) / 2 : -$row / 2}]
  set y [expr {$centre_y + $offset * $row_height}]
  incr row
  place_cell $gate [expr {$clock_x - [width_um $gate]}] $y
  set tag [string map {. _ / _} [$gate getName]]
  set drive [insert_buffer -buffer_cell $gate_buffer -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
               -buffer_name ${tag}_drive -net_name ${tag}_trunk]
  set drive [$block findInst [get_full_name $drive]]
  place_cell $drive $clock_x $y
  lappend top_cells $gate $drive
  lappend subtrees [list $tag $drive]
}

# ----------------------------------------------------------------------------
# Taps and trunks
# ----------------------------------------------------------------------------
# Sinks of a subtree go to taps by region first: west of the slice stack,
# east of it, and each band of the stack between its macro rows. A tap whose
# sinks lay on both sides of a macro row had its subtree detour round the
# row, 1.2 ns from tap to flop after routing. The widest group is then
# halved at its median while it spans more than the tap span, up to the
# fanout limit of the head.
read_stack

proc tap_groups {sinks} {
  set regions {}
  foreach iterm $sinks {
    dict lappend regions [region_of $iterm] $iterm
  }
  set groups [lmap key [lsort [dict keys $regions]] {dict get $regions $key}]
  while {[llength $groups] < $::max_fanout} {
    set widest -1
    set widest_span $::tap_span_max
    set index 0
    foreach group $groups {
      set span [tcl::mathfunc::max {*}[spans $group]]
      if {$span > $widest_span && [llength $group] >= 2 * $::cts_cluster_size} {
        set widest $index
        set widest_span $span
      }
      incr index
    }
    if {$widest < 0} {
      break
    }
    set groups [lreplace $groups $widest $widest {*}[halve_sinks [lindex $groups $widest]]]
  }
  return $groups
}

# Buffers from a path's start to the given pins, the last one at the end.
# Each is put in front of the pins it drives, so the chain is built from the
# end back.
proc build_path {path load_pins tag} {
  set points [concat [trunk_buffer_points $path] [list [lindex $path end]]]
  # a short path gets a buffer halfway, so that its tap hangs on a net of
  # its own, where the macro feeds can go
  if {[llength $points] < 2} {
    lassign [lindex $path 0] x0 y0
    lassign [lindex $path end] x1 y1
    set points [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] {*}$points]
  }
  set made {}
  set pins $load_pins
  set index [llength $points]
  foreach point [lreverse $points] {
    set buffer [insert_buffer -buffer_cell $::gate_buffer -load_pins $pins -load_pins_on_diff_nets \
                  -buffer_name ${tag}_$index -net_name ${tag}_net_$index]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    lassign $point x y
    place_cell $buffer [expr {$x - [width_um $buffer] / 2.0}] [expr {$y - $::row_height / 2.0}]
    lappend made $buffer
    set pins [list [get_pins [$buffer getName]/A]]
    incr index -1
  }
  return [lreverse $made]
}

# Bank gates go to the middle of their banks.
foreach gate $bank_gates {
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks]} {
    lassign [centroid $sinks] x y
    place_cell $gate $x $y
  }
}

# Macro clock pins get a buffer of their own beside the macro, and a feed
# buffer that drives the wire to it from wherever the lead takes it; for now
# the feed is on the subtree's head net. Left on the head net, the pins kept
# that net from the trunk rule until the lead, and the taps below it then
# came up to 0.7 ns earlier than the balance had set them. Without the feed,
# the wire to a far macro slowed the trunk net it hung on by 0.3 ns.
set tap_buffers {}
set tap_head {}
set tap_count 0
set macro_buffers {}
foreach subtree $subtrees {
  lassign $subtree tag head
  set head_net [output_net $head]
  set sinks {}
  set macro_pins {}
  foreach iterm [input_loads $head_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set sinks [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sinks]
  set groups [tap_groups $sinks]
  lassign [$head getLocation] head_x head_y
  set start [list [um $head_x] [um $head_y]]
  set centres [lmap group $groups {nearest_sink $group [centroid $group]}]
  set number 0
  set chains {}
  foreach group $groups centre $centres {
    incr number
    set path [trunk_path $start $centre]
    set made [build_path $path [lmap iterm $group {sta_pin $iterm}] clock_${tag}_tap${number}]
    lappend top_cells {*}$made
    set tap [lindex $made end]
    lappend tap_buffers $tap
    dict set tap_head [$tap getName] $head
    puts [format "cts: %-26s tap %d at %7.1f %7.1f, %5d sinks, %d trunk buffers, path %s" \
            $tag $number {*}$centre [llength $group] [llength $made] \
            [join [lmap point $path {format "(%.0f %.0f)" {*}$point}] " "]]
    incr tap_count
    lappend chains $made
  }

  # Each macro's feed goes on the path of the nearest tap, on the lowest
  # trunk net below the fanout limit; the head net keeps only its paths.
  foreach name [lsort [dict keys $macro_pins]] {
    set pins [dict get $macro_pins $name]
    set buffer [insert_buffer -buffer_cell $lead_buffer -load_pins [lmap iterm $pins {sta_pin $iterm}] \
                  -load_pins_on_diff_nets -buffer_name macro_clock -net_name macro_clock_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lassign [centroid $pins] pin_x pin_y
    place_cell $buffer $pin_x $pin_y
    set feed [insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [$buffer getName]/A] \
                -buffer_name macro_feed -net_name macro_feed_net]
    set feed [$block findInst [get_full_name $feed]]
    set nearest 0
    set best 1e12
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $pin_x) + abs([lindex $centre 1] - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    foreach cell [lreverse [lindex $chains $nearest]] {
      set net [[$cell findITerm A] getNet]
      if {[load_count $net] < $max_fanout} {
        feed_from $feed $net
        break
      }
    }
    dict set macro_buffers $name [list $buffer $feed]
  }
}

detailed_placement
foreach inst $top_cells {
  $inst setPlacementStatus FIRM
}
puts "cts: [llength $top_cells] cells at the top of the tree, $tap_count taps"

# Every clock net above the leaves, and the scan clock's nets to the mux,
# get the trunk rule and layers before anything is timed on them: the
# estimates price such nets by those layers.
create_ndr -name $trunk_rule -width *$trunk_width_factor -spacing *$trunk_spacing_factor
proc rule_trunks {} {
  set count 0
  foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $::trunk_rule -net [$net getName]
      keep_net_on_layers [$net getName] $::trunk_layers
      incr count
    }
  }
  return $count
}
rule_trunks

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The builder works below the taps and the bank gates; the top stays as
# placed. The trunk rule is assigned below, net by net, so it adds none.
set tap_nets [lmap buffer $tap_buffers {[output_net $buffer] getName}]
foreach gate $bank_gates {
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}
build_clock_tree $cts_cluster_size $cts_max_skew $cts_max_sink_slew $cts_buffer_distance $tap_nets
set_propagated_clock [all_clocks]
rule_trunks
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------------
# Every tap's latest flop is brought to the latest of all by buffers in
# series in front of the tap buffer, at the top of its subtree; the leaves
# keep the builder's balance.
# A tap is balanced on its own flops: those behind a bank gate come later by
# the gate's delay, and counted with the tap they held it early, which left
# the tap's other flops up to 0.9 ns before the rest.
proc flop_sinks {net} {
  set flops {}
  foreach iterm [sinks_below $net 0] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  return $flops
}

proc flop_arrivals {net} {
  lmap iterm [flop_sinks $net] {pin_arrival $iterm}
}

proc balance_taps {pass} {
  global tap_buffers balance_buffers balance_tolerance balance_levels_max lead_buffer row_height block
  set latest -1e9
  set tap_latest {}
  foreach tap $tap_buffers {
    set arrivals [flop_arrivals [output_net $tap]]
    if {![llength $arrivals]} {
      continue
    }
    set late [tcl::mathfunc::max {*}$arrivals]
    dict set tap_latest [$tap getName] $late
    set latest [expr {max($latest, $late)}]
    puts [format "cts: pass %d tap %-40s input %6.3f ns, flops %6.3f to %6.3f ns" $pass [$tap getName] \
            [pin_arrival [$tap findITerm A]] [tcl::mathfunc::min {*}$arrivals] $late]
  }
  foreach tap $tap_buffers {
    if {![dict exists $tap_latest [$tap getName]]} {
      continue
    }
    set late [dict get $tap_latest [$tap getName]]
    set head $tap
    while {[set driver [driver_of [[$head findITerm A] getNet]]] ne "NULL" \
             && [lsearch -exact $balance_buffers [$driver getInst]] >= 0} {
      set head [$driver getInst]
    }
    set added 0
    while {$latest - $late > $balance_tolerance && $added < $balance_levels_max} {
      set previous $head
      set head [insert_buffer -buffer_cell $lead_buffer -load_pins [get_pins [$head getName]/A] \
                  -buffer_name [$tap getName]_delay -net_name [$tap getName]_delay_net]
      set head [$block findInst [get_full_name $head]]
      place_upstream $head $previous
      estimate_parasitics -placement
      set was $late
      set late [tcl::mathfunc::max {*}[flop_arrivals [output_net $tap]]]
      # A step that overshoots the aim by more than it was short is undone.
      if {$late - $latest > $latest - $was} {
        remove_buffer $head
        set head $previous
        estimate_parasitics -placement
        set late $was
        break
      }
      lappend balance_buffers $head
      incr added
    }
    puts [format "cts: pass %d balance %-40s %2d buffers, latest flop %6.3f ns (aim %6.3f)" \
            $pass [$tap getName] $added $late $latest]
  }
  set ::balance_aim $latest
}

set flop_tap {}
foreach tap $tap_buffers {
  foreach iterm [flop_sinks [output_net $tap]] {
    dict set flop_tap [[$iterm getInst] getName] $tap
  }
}

set capture {}
foreach macro [lsort -command by_name [$block getInsts]] {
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

# Tap of most of a macro's capture flops.
proc macro_tap {name} {
  set votes {}
  foreach iterm [dict get $::capture $name] {
    set flop [[$iterm getInst] getName]
    if {[dict exists $::flop_tap $flop]} {
      dict incr votes [[dict get $::flop_tap $flop] getName]
    }
  }
  if {![dict size $votes]} {
    return NULL
  }
  [ord::get_db_block] findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Macro buffers leave the head nets for the trunk of their tap before the
# balance, so that the head nets keep the load that the balance sees: moved
# after it, they left the taps up to 0.2 ns early.

dict for {name pins} $capture {
  set tap [macro_tap $name]
  if {$tap ne "NULL" && [dict exists $macro_buffers $name]} {
    set feed [lindex [dict get $macro_buffers $name] 1]
    set net [[$tap findITerm A] getNet]
    if {$net eq [[$feed findITerm A] getNet] || [load_count $net] < $max_fanout} {
      feed_from $feed $net
    }
  }
}
estimate_parasitics -placement

set balance_buffers {}
balance_taps 1

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------
# Each macro's clock pins get a buffer of their own beside the macro, fed
# from the trunk of the tap that clocks most of its capture flops: from the
# tap net up towards the subtree's head, until the macro's smallest lead
# reaches the target. A net at the fanout limit is passed over. Where one
# step leads too far, buffers in series take some of it back.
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

# Nets from a tap net up its trunk to the subtree's head net, past the
# balance buffers: a macro buffer and its long wire slowed a balance
# buffer's net by 0.2 ns and unbalanced the tap again.
proc trunk_nets {tap head} {
  set nets [list [output_net $tap]]
  set inst $tap
  while {$inst ne $head} {
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::balance_buffers $inst] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

set lead_count 0
set lead_buffers {}
dict for {name clock_pins} $capture {
  set macro [$block findInst $name]
  incr lead_count
  set tap [macro_tap $name]
  if {$tap eq "NULL"} {
    puts "cts: lead $name has no capture flop below a tap, left on its net"
    continue
  }
  set tap_name [$tap getName]
  if {![dict exists $macro_buffers $name]} {
    puts "cts: lead $name has no clock buffer of its own, left on its net"
    continue
  }
  lassign [dict get $macro_buffers $name] buffer feed
  lappend lead_buffers $buffer $feed
  set feed_input [$feed findITerm A]
  estimate_parasitics -placement
  set lead [macro_lead $macro $clock_pins]
  set steps 0
  set best_net [$feed_input getNet]
  set best_lead $lead
  foreach net [trunk_nets $tap [dict get $tap_head $tap_name]] {
    if {$net ne [$feed_input getNet] && [load_count $net] >= $max_fanout} {
      continue
    }
    feed_from $feed $net
    incr steps
    estimate_parasitics -placement
    set lead [macro_lead $macro $clock_pins]
    if {$lead > $best_lead} {
      set best_net $net
      set best_lead $lead
    }
    if {$lead >= $macro_lead_target} {
      break
    }
  }
  # Short of the target on every net, the macro keeps the one that led most.
  if {$lead < $macro_lead_target && $best_net ne [$feed_input getNet]} {
    feed_from $feed $best_net
    estimate_parasitics -placement
    set lead [macro_lead $macro $clock_pins]
  }
  set padding 0
  set head $buffer
  while {$lead > $macro_lead_target + 0.10 && $padding < $lead_levels_max} {
    incr padding
    set previous $head
    set head [insert_buffer -buffer_cell $lead_buffer -load_pins [get_pins [$head getName]/A] \
                -buffer_name macro_clock_${lead_count}_pad -net_name macro_clock_net_${lead_count}_pad]
    set head [$block findInst [get_full_name $head]]
    place_upstream $head $previous
    lappend lead_buffers $head
    estimate_parasitics -placement
    set lead [macro_lead $macro $clock_pins]
  }
  puts [format "cts: lead %-40s from %s, %d nets up, %d in series %6.3f ns" \
          $name $tap_name $steps $padding $lead]
}
puts "cts: $lead_count macro clock buffers"

# The macro buffers left the head nets, whose taps then came earlier.
balance_taps 2
lappend top_cells {*}$balance_buffers

# ----------------------------------------------------------------------------
# Bank gates
# ----------------------------------------------------------------------------
# A bank gate's flops come after the rest by the gate's own delay, so the
# gate's clock pin climbs the tree, one buffer at a time, until its flops
# meet the aim of the balance. A net at the fanout limit is passed over, and
# a buffer left driving nothing is taken out.
proc gated_latest {gate} {
  set arrivals [flop_arrivals [[$gate findITerm GCLK] getNet]]
  if {![llength $arrivals]} {
    return -1e9
  }
  tcl::mathfunc::max {*}$arrivals
}

# Trunk nets of the other taps of the same subtree, nearest driver first.
# Where the own trunk's nets are at the fanout limit, a gate near the root
# otherwise keeps the long wire to its own tap.
proc sibling_trunk_nets {gate own_tap head} {
  lassign [$gate getLocation] gate_x gate_y
  set rows {}
  set seen {}
  dict for {name tap_head_inst} $::tap_head {
    if {$tap_head_inst ne $head || $name eq [$own_tap getName]} {
      continue
    }
    foreach net [trunk_nets [[ord::get_db_block] findInst $name] $head] {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lassign [[$driver getInst] getLocation] x y
      lappend rows [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
  }
  lmap row [lrange [lsort -integer -index 0 $rows] 0 5] {lindex $row 1}
}

# Nets a bank gate's clock pin may take, from its own up through the
# builder's buffers and inverter pairs to its tap and on up the tap's trunk;
# a net behind an odd number of inverters carries the clock inverted and is
# left out.
proc gate_climb_nets {gate} {
  set nets {}
  set inverted 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $::tap_head [$inst getName]] && !$inverted} {
      set head [dict get $::tap_head [$inst getName]]
      lappend nets {*}[lrange [trunk_nets $inst $head] 1 end]
      lappend nets {*}[sibling_trunk_nets $gate $inst $head]
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# A feed clocks every cycle, idle too, so it is the smallest buffer that
# keeps the gate's clock pin within the builder's sink slew.
proc size_feed {feed gate} {
  set pin [get_pins [$gate getName]/CLK]
  foreach master $::gate_feed_buffers {
    if {[[$feed getMaster] getName] ne $master} {
      replace_cell [get_cells [$feed getName]] $master
    }
    estimate_parasitics -placement
    if {[get_property $pin slew_max] <= $::cts_max_sink_slew} {
      break
    }
  }
}

# Buffers in series after a gate stand in a row east of it, in the order
# that the clock passes them.
proc place_after_gate {gate pads} {
  lassign [$gate getLocation] x y
  set x [expr {[um $x] + [width_um $gate]}]
  foreach pad $pads {
    place_cell $pad $x [um $y]
    set x [expr {$x + [width_um $pad]}]
  }
}

set gate_buffers {}
foreach gate $bank_gates {
  set clock_pin [$gate findITerm CLK]
  set late [gated_latest $gate]
  set start $late
  set steps 0
  set padding 0
  set feed_master none
  if {$late > $balance_aim + $balance_tolerance} {
    set candidates [lrange [gate_climb_nets $gate] 1 end]
    lassign [pin_xy $clock_pin] gate_x gate_y
    set feed [insert_buffer -buffer_cell [lindex $gate_feed_buffers 0] -load_pins [get_pins [$gate getName]/CLK] \
                -buffer_name bank_clock -net_name bank_clock_net]
    set feed [$block findInst [get_full_name $feed]]
    lappend gate_buffers $feed
    size_feed $feed $gate
    set home [[$feed findITerm A] getNet]
    set best_net $home
    set best_late $late
    foreach net $candidates {
      if {[load_count $net] >= $max_fanout} {
        continue
      }
      feed_from $feed $net
      # A feed with a macro row between it and its gate, under both its own
      # column and the gate's, detours round the row once routed, which the
      # estimate does not see: on route-33 the sum gate's feed took 1,675 um
      # of wire for 540 um and its flops came 0.2 ns late. Only the vertical
      # run counts, since horizontal runs cross the macros on Metal5.
      lassign [pin_xy [$feed findITerm X]] feed_x feed_y
      if {![vertical_clear $feed_x $feed_y $gate_y] && ![vertical_clear $gate_x $feed_y $gate_y]} {
        continue
      }
      # The placement estimate misses the slew of a long feed: on route-40 a
      # 2,299 um feed from the largest buffer read 0.217 ns there and 0.457 ns
      # on extraction, over the clock transition limit.
      if {abs($feed_x - $gate_x) + abs($feed_y - $gate_y) > $feed_reach_max} {
        continue
      }
      size_feed $feed $gate
      set late [gated_latest $gate]
      incr steps
      # the latest net that still meets the aim, else the earliest tried
      if {$late <= $balance_aim + $balance_tolerance || $late < $best_late} {
        set best_net $net
        set best_late $late
      }
      if {$late <= $balance_aim + $balance_tolerance} {
        break
      }
    }
    if {[$feed findITerm A] ne "NULL" && [[$feed findITerm A] getNet] ne $best_net} {
      feed_from $feed $best_net
      size_feed $feed $gate
    }
    set feed_master [[$feed getMaster] getName]
    set late [gated_latest $gate]
  }
  # A gate that leads, on a net far up the trunk or on its own tap net,
  # gets buffers in series after it, where they stop with it in idle.
  set pads {}
  while {$late < $balance_aim - $balance_tolerance && $padding < $balance_levels_max} {
    set pad [insert_buffer -buffer_cell $lead_buffer -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
               -buffer_name bank_clock_pad -net_name bank_clock_pad_net]
    set pad [$block findInst [get_full_name $pad]]
    set pads [linsert $pads 0 $pad]
    place_after_gate $gate $pads
    estimate_parasitics -placement
    set was $late
    set late [gated_latest $gate]
    if {$late - $balance_aim > $balance_aim - $was} {
      remove_buffer $pad
      set pads [lrange $pads 1 end]
      place_after_gate $gate $pads
      estimate_parasitics -placement
      set late $was
      break
    }
    lappend gate_buffers $pad
    incr padding
  }
  puts [format "cts: bank gate %-50s %d nets tried, %s feed, %d after the gate, latest flop %6.3f -> %6.3f ns (aim %6.3f)" \
          [$gate getName] $steps $feed_master $padding $start $late $balance_aim]
}
lappend top_cells {*}$gate_buffers

# A builder buffer whose only load was a bank gate's clock pin drives
# nothing once the gate's feed moves up the tree; it goes, and so does a
# buffer above it that is left without loads in turn. A tap buffer and its
# trunk buffers, left without loads the same way, go too.
set tree_buffers {}
foreach inst [concat $top_cells $tap_buffers] {
  if {[[$inst getMaster] getName] in [concat $clock_buffer_sizes $clock_inverter_sizes]} {
    lappend tree_buffers $inst
  }
}
set idle_buffers 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && $inst ni $tree_buffers} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [input_loads $net]] == 0} {
      lappend unloaded $inst $net
    }
  }
  foreach {inst net} $unloaded {
    foreach list_name {top_cells tap_buffers lead_buffers tree_buffers} {
      set $list_name [lsearch -all -inline -not -exact [set $list_name] $inst]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set removed [expr {[llength $unloaded] / 2}]
  incr idle_buffers $removed
  if {!$removed} {
    break
  }
}
puts "cts: $idle_buffers clock buffers without loads removed"

# Clock slew
lassign [repair_clock_slew $clock_slew_aim $clock_slew_passes {estimate_parasitics -placement}] resized still_over
puts "cts: [llength $resized] clock cells sized up for slew, [llength $still_over] clock pins over [format %.2f $clock_slew_aim] ns (placement estimate)"

# The gates' moves changed the loads of the trunks.
balance_taps 3
lappend top_cells {*}$balance_buffers

# Later repair would size or remove the top, balance and lead buffers.
set_dont_touch [lmap inst [concat $top_cells $lead_buffers] {get_cells [$inst getName]}]
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule and layers
# ----------------------------------------------------------------------------
rule_trunks
set trunk_count [llength [clock_trunk_nets]]
puts "cts: $trunk_count trunk nets on $trunk_layers at $trunk_width_factor x width and spacing,\
      [llength [scan_clock_nets]] of them the scan clock's"

# The tree stays as built, nets too: later legalizing moved its buffers,
# the repair rounds then rerouted their nets along with the data nets, and
# slew repair strung small buffers on a long clock net.
set clock_cells {}
set clock_net_names {}
foreach net [concat [lmap item [clock_nets $clock_port] {lindex $item 0}] [scan_clock_nets]] {
  lappend clock_net_names [get_nets [$net getName]]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $inst setPlacementStatus FIRM
    lappend clock_cells [get_cells [$inst getName]]
  }
}
set_dont_touch $clock_cells
set_dont_touch $clock_net_names
puts "cts: [llength $clock_cells] clock cells and [llength $clock_net_names] clock nets held"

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

# ----------------------------------------------------------------------------
# Tree summary on placement estimates
# ----------------------------------------------------------------------------
set all_flops {}
foreach tap $tap_buffers {
  set arrivals [flop_arrivals [output_net $tap]]
  if {[llength $arrivals]} {
    lappend all_flops {*}$arrivals
    puts [format "cts: tree %-40s %5d flops %6.3f to %6.3f ns" [$tap getName] [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
foreach tap $tap_buffers {
  puts [format "cts: tap input %-40s %6.3f ns" [$tap getName] [pin_arrival [$tap findITerm A]]]
}
puts [format "cts: flops %.3f to %.3f ns, skew %.3f ns over %d flops (placement estimate)" \
        [tcl::mathfunc::min {*}$all_flops] [tcl::mathfunc::max {*}$all_flops] \
        [expr {[tcl::mathfunc::max {*}$all_flops] - [tcl::mathfunc::min {*}$all_flops]}] [llength $all_flops]]
dict for {name clock_pins} $capture {
  puts [format "cts: lead after repair %-40s %6.3f ns" $name [macro_lead [$block findInst $name] $clock_pins]]
}

write_stage $::env(FLOW_OUT)
