# ============================================================================
# reset_tree.tcl  planned buffer tree of the synchronized reset
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit
read_stage $::env(FLOW_IN)
read_timing_setup

set_routing_layers -signal $signal_layers -clock $clock_layers
read_rows
read_stack
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bare reset net
# ----------------------------------------------------------------------------
# Buffers that synthesis and the placer put on the net come out first, so
# that the tree starts from the loads themselves.
set driver [find_instance $reset_driver]
set reset_net [output_net $driver]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [input_loads $reset_net] {
    set inst [$iterm getInst]
    if {[string match $reset_buffer_pattern [[$inst getMaster] getName]]} {
      remove_buffer $inst
      incr removed
      set found 1
    }
  }
}
set loads [input_loads $reset_net]
puts "reset_tree: [llength $loads] loads on [$reset_net getName], $removed buffers taken out"

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level takes the loads of the one below in groups of at most the
# fanout limit, halved at the median of the wider side while a group spans
# more than its level's span. Levels with a span group by region first
# (west or east of the slice stack, or a band between its macro rows), so
# that only the levels above them cross a macro row: on route-32 a
# second-level net across a row read 0.81 ns of slew at its far leaf. Every
# buffer stands at the load nearest its group's centroid, and the top buffer
# beside the driver.
proc split_groups {pins span} {
  set groups {}
  if {$span < 1e9} {
    set regions {}
    foreach iterm $pins {
      dict lappend regions [region_of $iterm] $iterm
    }
    set groups [lmap key [lsort [dict keys $regions]] {dict get $regions $key}]
  } else {
    set groups [list $pins]
  }
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {[llength $group] > $::max_fanout
        || ([llength $group] > 1 && [tcl::mathfunc::max {*}[spans $group]] > $span)} {
      lappend groups {*}[halve_sinks $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

set tree_buffers {}
set tree_nets [list $reset_net]
set level_counts {}
set level 0
while {[load_count $reset_net] > $max_fanout} {
  incr level
  set span [expr {$level <= [llength $reset_level_spans] ? [lindex $reset_level_spans [expr {$level - 1}]] : 1e9}]
  set groups [split_groups [input_loads $reset_net] $span]
  foreach group $groups {
    set buffer [insert_buffer -buffer_cell [lindex $reset_buffers 0] -load_pins [lmap iterm $group {sta_pin $iterm}] \
                  -buffer_name reset_level$level -net_name reset_level${level}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lassign [nearest_sink $group [centroid $group]] x y
    place_cell $buffer [expr {$x - [width_um $buffer] / 2.0}] $y
    lappend tree_buffers $buffer
    lappend tree_nets [output_net $buffer]
  }
  lappend level_counts [llength $groups]
}
set top [insert_buffer -buffer_cell [lindex $reset_buffers end] -net [get_nets [$reset_net getName]] \
           -buffer_name reset_top -net_name reset_top_net]
set top [$block findInst [get_full_name $top]]
lassign [$driver getLocation] driver_x driver_y
place_cell $top [expr {[um $driver_x] + [width_um $driver]}] [um $driver_y]
lappend tree_buffers $top
lappend tree_nets [output_net $top]
puts "reset_tree: $level levels below the top buffer, [join $level_counts { + }] buffers from the leaves up"

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A load farther from its driver than the repeater distance gets buffers in
# series along an L-shaped path, first along the driver's row, at equal
# steps of at most that distance. Without them the top's wires to the
# quarters of the die read 1.8 ns of slew on placement estimates.
proc path_point {from to along} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  if {$along <= $run} {
    return [list [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}] $y0]
  }
  set rise [expr {$along - $run}]
  list $x1 [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]
}

set repeaters 0
foreach buffer $tree_buffers {
  lassign [$buffer getLocation] x y
  set from [list [um $x] [um $y]]
  foreach iterm [input_loads [output_net $buffer]] {
    set to [pin_xy $iterm]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set pieces [expr {int(ceil($length / $reset_buffer_distance))}]
    set pins [list [sta_pin $iterm]]
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set repeater [insert_buffer -buffer_cell [lindex $reset_buffers 0] -load_pins $pins \
                      -buffer_name reset_repeat -net_name reset_repeat_net]
      set repeater [$block findInst [get_full_name $repeater]]
      lassign [path_point $from $to [expr {$length * $piece / $pieces}]] px py
      place_cell $repeater [expr {$px - [width_um $repeater] / 2.0}] $py
      lappend tree_buffers $repeater
      lappend tree_nets [output_net $repeater]
      set pins [list [get_pins [$repeater getName]/A]]
      incr repeaters
    }
  }
}
puts "reset_tree: $repeaters repeaters on hops over $reset_buffer_distance um"

# Nets between the tree's own buffers keep to the upper layers.
set upper_nets 0
foreach net $tree_nets {
  set loads [input_loads $net]
  set upper [llength $loads]
  foreach iterm $loads {
    if {[$iterm getInst] ni $tree_buffers} {
      set upper 0
      break
    }
  }
  if {$upper} {
    keep_net_on_layers [$net getName] $reset_layers
    incr upper_nets
  }
}
puts "reset_tree: $upper_nets nets between tree buffers kept on $reset_layers"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Each buffer is the smallest that keeps the slew at its loads within the
# aim. Sizes go up one step a round, since a larger parent also sharpens
# its loads' inputs.
proc load_slew {buffer} {
  set slew 0.0
  foreach iterm [input_loads [output_net $buffer]] {
    set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $slew
}

for {set round 1} {$round <= [llength $reset_buffers]} {incr round} {
  estimate_parasitics -placement
  set upsized 0
  foreach buffer $tree_buffers {
    set index [lsearch -exact $reset_buffers [[$buffer getMaster] getName]]
    if {$index < [llength $reset_buffers] - 1 && [load_slew $buffer] > $reset_max_slew} {
      replace_cell [get_cells [$buffer getName]] [lindex $reset_buffers [expr {$index + 1}]]
      incr upsized
    }
  }
  if {!$upsized} {
    break
  }
  puts "reset_tree: round $round upsized $upsized buffers"
}
estimate_parasitics -placement

# No repair may string buffers on the tree again.
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells [lmap buffer $tree_buffers {$buffer getName}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cells {}
foreach buffer $tree_buffers {
  dict incr cells [[$buffer getMaster] getName]
}
set worst_slew 0.0
foreach buffer $tree_buffers {
  set worst_slew [expr {max($worst_slew, [load_slew $buffer])}]
}
set source [[driver_of [[$driver findITerm A0] getNet]] getInst]
set latest -1e9
set latest_pin ""
set sinks {}
foreach net $tree_nets {
  foreach iterm [input_loads $net] {
    if {[$iterm getInst] ni $tree_buffers} {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  set pin [sta_pin $iterm]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set half_period [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]
puts "reset_tree: [llength $sinks] loads below the tree"
puts "reset_tree: cells [join [lmap {cell count} $cells {format "%s %d" $cell $count}] {, }]"
puts [format "reset_tree: worst slew at a tree load %.3f ns (aim %.2f)" $worst_slew $reset_max_slew]
puts [format "reset_tree: latest reset %.3f ns after the ideal clock edge at %s, from %s (half period %.3f)" \
        $latest $latest_pin [$source getName] $half_period]
report_checks -through [get_pins [$driver getName]/X] -path_delay max -fields {slew cap fanout} -digits 3

write_stage $::env(FLOW_OUT)
