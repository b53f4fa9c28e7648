# ============================================================================
# post_place.tcl  corners, clock nets and cell queries after placement
# ============================================================================

source [file dirname [info script]]/common.tcl

# Hold is repaired at the fast corner as well, so every stage after the
# tree reads both corners. The slow corner comes first and leads the reports.
proc read_kit_corners {} {
  global kit_tech_lef kit_cell_lef macro_lefs kit_slow_lib macro_slow_libs kit_fast_lib macro_fast_libs
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [list $kit_slow_lib {*}$macro_slow_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [list $kit_fast_lib {*}$macro_fast_libs] {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# A sink is a clock pin of a register or a macro; clock gates are part of
# the tree, not sinks.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match {[AB]_CLK} $pin]
  }
  expr {$pin eq "CLK" && ![string match *lgcp* [$master getName]]}
}

# Nets from the clock port down to the sinks, through the mux, gates and
# buffers, as {net leaf} pairs; a leaf net reaches at least one sink.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set result {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_sink $iterm]} {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    lappend result [list $net $leaf]
  }
  return $result
}

# Nets of the scan clock from its port to the clock mux, through any port
# buffer. In the func mode the scan clock is no clock, so these nets are
# found by their place in the netlist, not by the timer.
proc scan_clock_nets {} {
  set block [ord::get_db_block]
  set mux [find_instance $::clock_mux]
  set net [[$block findBTerm $::scan_clock_port] getNet]
  set nets {}
  while {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    set loads [input_loads $net]
    if {[lsearch -exact [lmap iterm $loads {$iterm getInst}] $mux] >= 0} {
      return $nets
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
  error "no path of buffers from the port $::scan_clock_port to [$mux getName]"
}

# Clock nets above the leaves that carry the trunk rule: those of the clock
# port's tree and the scan clock's nets to the mux.
proc clock_trunk_nets {} {
  set nets {}
  foreach item [clock_nets $::clock_port] {
    lassign $item net leaf
    if {!$leaf} {
      lappend nets $net
    }
  }
  concat $nets [scan_clock_nets]
}

# ----------------------------------------------------------------------------
# Clock slew repair
# ----------------------------------------------------------------------------
# Pins of the clock nets, both clocks, whose slew is over the aim, as
# {pin slew net} rows, worst first.
proc clock_pins_over {aim} {
  set nets [concat [lmap item [clock_nets $::clock_port] {lindex $item 0}] [scan_clock_nets]]
  set rows {}
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {[string is double -strict $slew] && $slew > $aim} {
        lappend rows [list [get_full_name [sta_pin $iterm]] $slew $net]
      }
    }
  }
  lsort -real -decreasing -index 1 $rows
}

# Next size up of a clock buffer or inverter, or none.
proc larger_clock_cell {master} {
  foreach sizes [list $::clock_buffer_sizes $::clock_inverter_sizes] {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

# The driver of each clock net with a pin over the aim grows one size a pass,
# held cells too, until no pin is over or no driver can grow; UPDATE brings
# the parasitics up to date after a pass. Resized cells are left PLACED, so
# that legalizing can make room for them. Returns the resized cells and the
# rows still over the aim.
proc repair_clock_slew {aim passes update} {
  set resized {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set rows [clock_pins_over $aim]
    set grown 0
    set fixed {}
    foreach row $rows {
      set net [lindex $row 2]
      set driver [driver_of $net]
      if {$driver eq "NULL" || [dict exists $fixed [$net getName]]} {
        continue
      }
      dict set fixed [$net getName] 1
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set larger [larger_clock_cell $master]
      if {$larger eq ""} {
        puts [format "clock slew: %s at %.3f ns, its driver %s (%s) has no larger size" \
                [lindex $row 0] [lindex $row 1] [$inst getName] $master]
        continue
      }
      set cell [get_cells [$inst getName]]
      unset_dont_touch $cell
      replace_cell $cell $larger
      set_dont_touch $cell
      $inst setPlacementStatus PLACED
      puts [format "clock slew: %s at %.3f ns, %s from %s to %s" [lindex $row 0] [lindex $row 1] \
              [$inst getName] $master $larger]
      if {$inst ni $resized} {
        lappend resized $inst
      }
      incr grown
    }
    if {!$grown} {
      break
    }
    eval $update
  }
  list $resized [clock_pins_over $aim]
}

# ----------------------------------------------------------------------------
# Net and pin queries
# ----------------------------------------------------------------------------
proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  llength [input_loads $net]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Signal nets of the given instances, each once.
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [um $x] [um $y]
}

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# ----------------------------------------------------------------------------
# Groups of pins
# ----------------------------------------------------------------------------
proc spans {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc halve_sinks {sinks} {
  lassign [spans $sinks] span_x span_y
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [pin_xy $iterm] $axis] [[$iterm getInst] getName] $iterm]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set half [expr {[llength $keyed] / 2}]
  list [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}] \
       [lmap item [lrange $keyed $half end] {lindex $item 2}]
}

# Place of the sink nearest the centroid, which is always on a row.
proc nearest_sink {sinks point} {
  lassign $point cx cy
  set best $point
  set best_distance 1e12
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Extent of the slice stack and its bands of macro rows, from the
# coefficient macros, for region_of.
proc read_stack {} {
  global stack_x0 stack_x1 stack_bands
  set stack_x0 1e12
  set stack_x1 -1e12
  set stack_rows {}
  foreach kernel $::slice_order {
    foreach coef {0 1 2 3} {
      lassign [box_um [[find_instance u_kernel/u_slice_$kernel/u_coef_$coef/u_macro] getBBox]] x0 y0 x1 y1
      set stack_x0 [expr {min($stack_x0, $x0)}]
      set stack_x1 [expr {max($stack_x1, $x1)}]
      lappend stack_rows [list $y0 $y1]
    }
  }
  set stack_bands {}
  foreach row [lsort -real -index 0 $stack_rows] {
    lassign $row y0 y1
    if {[llength $stack_bands] && $y0 - [lindex $stack_bands end 1] < 2.0 * $::macro_halo + 2.0 * $::row_height} {
      lset stack_bands end 1 [expr {max([lindex $stack_bands end 1], $y1)}]
    } else {
      lappend stack_bands [list $y0 $y1]
    }
  }
}

# Region of a pin: west of the slice stack, east of it, the band of the
# stack between two macro rows, or the trunk gap beside a macro row. Cells
# in the gap at a row's height counted with the band below, and on route-35
# a tap net from that band to two leaves high in the gap tapered to the
# default width in the crowded gap.
proc region_of {iterm} {
  lassign [pin_xy $iterm] x y
  if {$x < $::stack_x0} {
    return west
  }
  if {$x > $::stack_x1} {
    return east
  }
  set band 0
  foreach interval $::stack_bands {
    lassign $interval low high
    if {$y > $low && $y < $high} {
      return "row $band"
    }
    if {$high <= $y} {
      incr band
    }
  }
  return "band $band"
}

# ----------------------------------------------------------------------------
# Cell placement and removal
# ----------------------------------------------------------------------------
# Row and site grid of the core, for place_cell.
proc read_rows {} {
  global row_height site_width row_y0
  set first_row [lindex [[ord::get_db_block] getRows] 0]
  set row_height [um [[$first_row getSite] getHeight]]
  set site_width [um [[$first_row getSite] getWidth]]
  set row_y0 [um [lindex [$first_row getOrigin] 1]]
}

proc place_cell {inst x y} {
  set x [expr {$::site_width * round($x / $::site_width)}]
  set y [expr {$::row_y0 + $::row_height * round(($y - $::row_y0) / $::row_height)}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc width_um {inst} {
  um [[$inst getMaster] getWidth]
}

# Takes a buffer out, its loads back on its input net.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
