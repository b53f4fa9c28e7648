# ============================================================================
# region_density.tcl  cell density of the floorplan regions
# ============================================================================

source [file dirname [info script]]/common.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]

proc macro_box {path} {
  box_um [[find_instance $path] getBBox]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {($width > 0 && $height > 0) ? $width * $height : 0.0}
}

# ----------------------------------------------------------------------------
# Regions, from the macros as placed
# ----------------------------------------------------------------------------
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [macro_box $macro_tail] tail_x0 tail_y0 tail_x1 tail_y1
lassign [macro_box $macro_fft_a] fft_x0 fft_a_y0 fft_x1 fft_a_y1
lassign [macro_box $macro_fft_b] fft_b_x0 fft_b_y0 fft_b_x1 fft_b_y1
set fft_middle [expr {($fft_x0 + $fft_x1) / 2.0}]
set first [lindex $slice_order 0]
lassign [macro_box u_kernel/u_slice_$first/u_coef_0/u_macro] slice_x0
lassign [macro_box u_kernel/u_slice_$first/u_coef_1/u_macro] - - slice_x1

set regions [list \
  "front end"      [list $core_x0 $tail_y1 $fft_x0 $core_y1] \
  "FFT column W"   [list $fft_x0 $fft_b_y1 $fft_middle $fft_a_y0] \
  "FFT column E"   [list $fft_middle $fft_b_y1 $fft_x1 $fft_a_y0] \
  "clock notch"    [list $fft_x1 $core_y0 $slice_x0 $core_y1]]
foreach kernel $slice_order {
  lassign [macro_box u_kernel/u_slice_$kernel/u_coef_0/u_macro] - upper_y0
  lassign [macro_box u_kernel/u_slice_$kernel/u_coef_2/u_macro] - - - lower_y1
  lappend regions "slice $kernel channel" [list $slice_x0 $lower_y1 $slice_x1 $upper_y0]
}
lappend regions "spine" [list $slice_x1 $core_y0 $core_x1 $core_y1]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                              [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}

# ----------------------------------------------------------------------------
# Cell area by region, fill and taps aside
# ----------------------------------------------------------------------------
set names [dict keys $regions]
foreach name $names {
  dict set area $name 0.0
  dict set count $name 0
}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set cell_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set total_area [expr {$total_area + $cell_area}]
  dict for {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      dict set area $name [expr {[dict get $area $name] + $cell_area}]
      dict incr count $name
      break
    }
  }
}

puts [format "region             %8s %8s %8s %8s %8s %12s %10s" x0 y0 x1 y1 cells "cell um2" density]
set covered 0.0
dict for {name box} $regions {
  set free [expr {[overlap $box $box]}]
  foreach halo $macro_boxes {
    set free [expr {$free - [overlap $box $halo]}]
  }
  set cell_area [dict get $area $name]
  set covered [expr {$covered + $cell_area}]
  puts [format "%-18s %8.1f %8.1f %8.1f %8.1f %8d %12.0f %9.1f%%" $name {*}$box \
          [dict get $count $name] $cell_area [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}]]
}
puts [format "%-18s %44s %12.0f %9.1f%% of all" "outside regions" "" [expr {$total_area - $covered}] \
        [expr {100.0 * ($total_area - $covered) / $total_area}]]
puts "density: cell area over the region's area outside macro halos, cell centres decide the region"
