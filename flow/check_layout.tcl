# ============================================================================
# check_layout.tcl  floorplan and scan targets of a layout stage
# ============================================================================

source [file dirname [info script]]/common.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set mode   $::env(CHECK_MODE)
set block  [ord::get_db_block]
set misses 0
set tolerance 0.01

# A miss that signoff/pending lists under the check's own name is reported
# as open and does not fail the run; every other miss does.
set open_items {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key] && [string first ":" $key] < 0} {
      lappend open_items $key
    }
  }
  close $pending_file
}

proc verdict {name ok detail} {
  if {$ok} {
    puts "check_layout: ok    $name: $detail"
  } elseif {"layout_$name" in $::open_items} {
    puts "check_layout: OPEN  $name: $detail (listed in signoff/pending)"
  } else {
    puts "check_layout: MISS  $name: $detail"
    incr ::misses
  }
}

proc near {a b limit} {
  expr {abs($a - $b) <= $limit}
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc macro_box {path} {
  set inst [find_instance $path]
  box_um [$inst getBBox]
}

# ============================================================================
# Floorplan targets
# ============================================================================
proc check_floorplan {} {
  global block die core macros cells core_utilization die_aspect core_inset tolerance max_die_area
  global die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1 core_width core_height
  global macro_tail macro_fft_a macro_fft_b slice_order spine_width clock_notch macro_coef
  global slice_fixed_height macro_halo fft_column_width tail_width track_pitch_x track_pitch_y
  global pins_west pins_east pins_north signal_layers tap_area_estimate slice_trunk_gap
  set coef_width  [um [[[ord::get_db] findMaster $macro_coef] getWidth]]
  set slice_width [expr {2.0 * $coef_width + $slice_trunk_gap}]

  # utilization: cells, taps and macros over the core
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {($cell_area + $tap_area_estimate + $macro_area) / ($core_width * $core_height)}]
  verdict utilization [near $utilization $core_utilization 0.005] \
    [format "%.2f%% (target %.0f%%), cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
       [expr {100 * $utilization}] [expr {100 * $core_utilization}] $cell_area $macro_area \
       $core_width $core_height]

  # outline area against the specification's 7 mm2
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) / 1e6}]
  verdict outline_area [expr {$die_area <= $max_die_area}] \
    [format "die %.3f mm2 (limit %.1f mm2)" $die_area $max_die_area]

  # outline
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  verdict outline [near $aspect $die_aspect 0.005] \
    [format "die %.2f x %.2f um, aspect %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
  set insets [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] \
                   [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
  set ok 1
  foreach inset $insets {
    if {![near $inset $core_inset $tolerance]} {
      set ok 0
    }
  }
  verdict inset $ok "core inset [lmap inset $insets {format %.3f $inset}] um"

  # macros: every one placed by the floorplan, fixed, where the regions put it
  verdict macro_count [expr {[llength $macros] == 15}] "[llength $macros] macros"
  foreach inst $macros {
    if {![$inst isFixed]} {
      verdict macro_fixed 0 "[$inst getName] is not fixed"
    }
  }

  set expected [list $macro_tail MX $macro_fft_a R0 $macro_fft_b MX]
  foreach kernel $slice_order {
    foreach coef {0 1} {
      lappend expected u_kernel/u_slice_$kernel/u_coef_$coef/u_macro R0
    }
    foreach coef {2 3} {
      lappend expected u_kernel/u_slice_$kernel/u_coef_$coef/u_macro MX
    }
  }
  foreach {path orientation} $expected {
    if {[catch {find_instance $path} inst]} {
      verdict macro_name 0 "no instance $path"
      continue
    }
    set actual [$inst getOrient]
    verdict orientation [expr {$actual eq $orientation}] "$path $actual (expected $orientation)"
  }

  lassign [macro_box $macro_tail] x0 y0 x1 y1
  verdict tail_place [expr {[near $x0 $core_x0 $tolerance] && [near $y0 $core_y0 $tolerance]}] \
    [format "tail memory at %.2f %.2f, core corner %.2f %.2f" $x0 $y0 $core_x0 $core_y0]

  set front_end_width [expr {$core_width - $spine_width - $slice_width - $clock_notch - $fft_column_width}]
  lassign [macro_box $macro_fft_a] ax0 ay0 ax1 ay1
  lassign [macro_box $macro_fft_b] bx0 by0 bx1 by1
  verdict fft_column [expr {[near $ax0 [expr {$core_x0 + $front_end_width}] $track_pitch_x] \
                          && [near $bx0 $ax0 $tolerance] && [near $ay1 $core_y1 $track_pitch_y] \
                          && [near $by0 $core_y0 $tolerance] && $front_end_width >= $tail_width}] \
    [format "FFT-A %.2f..%.2f north, FFT-B %.2f south, front end %.2f um wide" $ax0 $ax1 $by0 $front_end_width]

  set first [lindex $slice_order 0]
  lassign [macro_box u_kernel/u_slice_$first/u_coef_0/u_macro] cx0 cy0 cx1 cy1
  set notch [expr {$cx0 - $ax1}]
  verdict clock_notch [expr {$notch >= 25.0 && $notch <= 35.0}] [format "%.2f um between FFT-A and the first coefficient macro" $notch]

  set channel_target [expr {($core_height - $slice_fixed_height) / 3.0}]
  set previous_bottom $core_y1
  foreach kernel $slice_order {
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_0/u_macro] ux0 uy0 ux1 uy1
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_1/u_macro] ex0 ey0 ex1 ey1
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_2/u_macro] lx0 ly0 lx1 ly1
    set channel [expr {$uy0 - $ly1}]
    verdict slice_$kernel [expr {[near $channel $channel_target 1.0] && $uy1 <= $previous_bottom \
                                 && [near $ey0 $uy0 $tolerance] && $ex1 <= $core_x1 - $spine_width + 0.5 \
                                 && $ex1 - $ux0 <= $slice_width + 0.5}] \
      [format "channel %.2f um (target %.2f), rows %.2f..%.2f, x %.2f..%.2f" \
         $channel $channel_target $ly0 $uy1 $ux0 $ex1]
    set previous_bottom $ly0
  }

  # trunk gap: each slice's columns stand the gap apart, with rows in it
  # wide enough for the largest clock buffer
  set buffer_width [um [[[ord::get_db] findMaster $::gate_buffer] getWidth]]
  foreach kernel $slice_order {
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_0/u_macro] - uy0 ux1 uy1
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_1/u_macro] ex0
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_2/u_macro] - ly0 lx1 ly1
    lassign [macro_box u_kernel/u_slice_$kernel/u_coef_3/u_macro] fx0
    set gap [expr {min($ex0 - $ux1, $fx0 - $lx1)}]
    set row_width 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$ry0 >= $uy0 && $ry1 <= $uy1} {
        set inside [expr {min($rx1, $ex0) - max($rx0, $ux1)}]
        set row_width [expr {max($row_width, $inside)}]
      }
    }
    verdict trunk_gap_$kernel [expr {$gap >= $slice_trunk_gap - $track_pitch_x - $tolerance \
                                     && $row_width >= $buffer_width}] \
      [format "%.2f um between the columns (target %.2f), rows %.2f um wide beside the upper macros (buffer %.2f um)" \
         $gap $slice_trunk_gap $row_width $buffer_width]
  }

  # keep-out: no row within the halo of a macro
  set intrusions 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      if {$rx0 < $mx1 + $macro_halo - $tolerance && $rx1 > $mx0 - $macro_halo + $tolerance \
            && $ry0 < $my1 + $macro_halo - $tolerance && $ry1 > $my0 - $macro_halo + $tolerance} {
        incr intrusions
      }
    }
  }
  verdict keep_out_rows [expr {$intrusions == 0}] "$intrusions rows within $macro_halo um of a macro"

  # pins on their edges
  set sides [list west $pins_west east $pins_east north $pins_north]
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set box [$bterm getBBox]
    lassign [box_um $box] px0 py0 px1 py1
    switch $side {
      west    { set ok [near $px0 $die_x0 $tolerance] }
      east    { set ok [near $px1 $die_x1 $tolerance] }
      north   { set ok [near $py1 $die_y1 $tolerance] }
      default { set ok 0 }
    }
    if {!$ok} {
      lappend wrong $name
    }
    incr counted
  }
  verdict pin_sides [expr {[llength $wrong] == 0 && $counted > 0}] \
    "$counted signal pins, off their edge: [lrange $wrong 0 9]"

  set clock_box [box_um [[$block findBTerm clk] getBBox]]
  set clock_x [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2.0}]
  verdict clock_pin [expr {$clock_x > $ax1 && $clock_x < $cx0}] [format "clk at x %.2f, notch %.2f..%.2f" $clock_x $ax1 $cx0]

  # layers: signals on Metal1 to Metal5, supplies on Metal1, Metal5 and TopMetal1
  verdict signal_layers [expr {$signal_layers eq "Metal1-Metal5"}] "settings: $signal_layers"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] [[$bterm getNet] getSigType]
      }
    }
  }
  set bad {}
  dict for {layer type} $pin_layers {
    if {$type in {POWER GROUND}} {
      if {$layer ne "TopMetal1"} { lappend bad "$type pin on $layer" }
    } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      lappend bad "signal pin on $layer"
    }
  }
  verdict pin_layers [expr {[llength $bad] == 0}] "pins on [dict keys $pin_layers] $bad"

  set grid_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set grid_layers [dict keys $grid_layers]
  verdict grid_layers [expr {[lsort $grid_layers] eq [lsort {Metal1 Metal5 TopMetal1}]}] "grid on $grid_layers"
}

# ============================================================================
# Placement and scan targets
# ============================================================================
proc follow_loads {net visited_name} {
  upvar $visited_name visited
  set found {}
  if {[info exists visited([$net getName])]} {
    return $found
  }
  set visited([$net getName]) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[follow_loads [$output getNet] visited]
        }
      }
    }
  }
  return $found
}

proc check_placed {} {
  global block macros cells macro_halo scan_twins scan_chain_count scan_in_port scan_out_port
  global scan_enable_port scan_no_chain_end max_fanout tolerance

  set unplaced 0
  foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  verdict placed [expr {$unplaced == 0}] "$unplaced of [llength [concat $macros $cells]] instances unplaced"

  set intrusions {}
  set halos {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach halo $halos {
      lassign $halo hx0 hy0 hx1 hy1
      if {$x0 < $hx1 - $tolerance && $x1 > $hx0 + $tolerance && $y0 < $hy1 - $tolerance && $y1 > $hy0 + $tolerance} {
        lappend intrusions [$inst getName]
      }
    }
  }
  verdict keep_out_cells [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] cells within $macro_halo um of a macro [lrange $intrusions 0 4]"

  # every flop a scan twin
  set plain {}
  set scan_flops {}
  set scan_masters [dict values $scan_twins]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
      lappend plain [$inst getName]
    } elseif {$master in $scan_masters} {
      lappend scan_flops $inst
    }
  }
  verdict scan_swap [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops left"

  # chains from scan_in[i] to scan_out[i]
  set seen {}
  set lengths {}
  set chain_errors {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set start [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend chain_errors "chain $chain: no net on its scan input"
      lappend lengths 0
      continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
      array unset visited
      set loads [follow_loads $net visited]
      set flops [lsearch -all -inline -index 0 $loads flop]
      # functional output ports on the same net don't count
      set ports [lsearch -all -inline -exact $loads [list port "$scan_out_port\[$chain\]"]]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        if {[dict exists $seen [$inst getName]]} {
          lappend chain_errors "chain $chain: [$inst getName] met twice"
          break
        }
        dict set seen [$inst getName] $chain
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
          lappend chain_errors "chain $chain: [$inst getName] has no Q net"
          break
        }
      } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
        break
      } else {
        lappend chain_errors "chain $chain: after $length flops the chain forks or ends ($loads)"
        break
      }
    }
    lappend lengths $length
    if {$last ne "" && [string match $scan_no_chain_end [$last getName]]} {
      lappend chain_errors "chain $chain ends on [$last getName]"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set covered  [dict size $seen]
  verdict scan_chains [expr {[llength $chain_errors] == 0}] \
    "$scan_chain_count chains [lrange $chain_errors 0 3]"
  verdict scan_lengths [expr {$longest - $shortest <= 1 && $shortest > 0}] \
    "lengths $shortest to $longest"
  verdict scan_cover [expr {$covered == [llength $scan_flops]}] \
    "$covered of [llength $scan_flops] scan flops in chains"

  # scan enable: a buffer tree to every SCE pin, under the fanout limit
  set enable_pins 0
  set worst_fanout 0
  set pending [list [[$block findBTerm $scan_enable_port] getNet]]
  set reached 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
  }
  verdict scan_enable [expr {$reached == [llength $scan_flops] && $worst_fanout <= $max_fanout}] \
    "$reached of [llength $scan_flops] SCE pins reached, largest fanout $worst_fanout (limit $max_fanout)"
}

# ============================================================================
# Clock gates
# ============================================================================
# Scan shift must clock every flop, so each kit clock gate takes its test
# enable from scan_mode, through buffers and an even number of inverters at
# most. A gate without a test enable pin counts as a miss too.
proc test_enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inversions % 2} {
          return "[$bterm getName] inverted"
        }
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_inv} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_buf} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "a chain of over 32 buffers"
}

proc check_clock_gates {} {
  global cells scan_mode_port
  set gates 0
  set wrong {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?lgcp} $master]} {
      continue
    }
    incr gates
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      lappend wrong "[$inst getName] ($master, no test enable)"
      continue
    }
    set source [test_enable_source [$pin getNet]]
    if {$source ne $scan_mode_port} {
      lappend wrong "[$inst getName] (test enable from $source)"
    }
  }
  verdict clock_gate_test_enable [expr {$gates > 0 && [llength $wrong] == 0}] \
    "$gates clock gates, [llength $wrong] with the test enable elsewhere than $scan_mode_port [lrange $wrong 0 4]"
}

check_clock_gates

if {$mode eq "floorplan"} {
  check_floorplan
} elseif {$mode eq "placed"} {
  check_placed
} else {
  error "CHECK_MODE must be floorplan or placed"
}

puts "check_layout: $mode [file tail $::env(CHECK_DEF)]: $misses misses"
if {$misses > 0} {
  exit 1
}
