# ============================================================================
# floorplan.tcl  outline, macros, rows, tracks and pins of ektara_ec
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flops count at the size of their scan twins, which replace them before the grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A die of width a*h and height h, inset i, gives a core of (a*h - 2i)(h - 2i).
set core_needed [expr {($cell_area + $tap_area_estimate + $macro_area) / $core_utilization}]
set inset2      [expr {2.0 * $core_inset}]
set quadratic_b [expr {-$inset2 * (1.0 + $die_aspect)}]
set quadratic_c [expr {$inset2 * $inset2 - $core_needed}]
set die_height  [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $die_aspect * $quadratic_c)) \
                       / (2.0 * $die_aspect)}]

foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The slice stack is two coefficient macros wide, with the clock trunk gap
# between its columns.
set coef_master [$db findMaster $macro_coef]
set coef_width  [um [$coef_master getWidth]]
set coef_height [um [$coef_master getHeight]]
set slice_width [expr {2.0 * $coef_width + $slice_trunk_gap}]

# The macro columns set a least width; below it the die grows and the
# utilization falls short, which check_layout reports.
set least_width [expr {$tail_width + $fft_column_width + $clock_notch + $slice_width + $spine_width}]
set core_width  [expr {max($die_aspect * $die_height - $inset2, $least_width)}]
set die_height  [expr {($core_width + $inset2) / $die_aspect}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round(($die_height - $inset2) / $row_height) * $row_height}]

# A kept core overrides the derived one, so the outline and the pins that the
# chip already holds stay where they are.
if {[llength $kept_core] == 2} {
  lassign $kept_core core_width core_height
}
set die_width   [expr {$core_width + $inset2}]
set die_height  [expr {$core_height + $inset2}]
set front_end_width [expr {$core_width - $spine_width - $slice_width - $clock_notch - $fft_column_width}]

# The core is a whole number of rows and sites with exactly the inset all
# round; given as die and core areas, the core snapped to the site grid and
# the inset came out 25.04 to 27.32 um.
initialize_core $site_name $core_inset [expr {round($core_height / $row_height)}] \
  [expr {round($core_width / $site_width)}]

set core_box [$block getCoreArea]
set die_box  [$block getDieArea]
set core_x   [um [$core_box xMin]]
set core_y   [um [$core_box yMin]]
set core_top [um [$core_box yMax]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%%" \
        [expr {100.0 * ($cell_area + $tap_area_estimate + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's own pitches miss the cell grid: tracks follow the sites and rows.
set track_offset_x [expr {fmod($core_x - [um [$die_box xMin]], $track_pitch_x)}]
set track_offset_y [expr {fmod($core_y - [um [$die_box yMin]], $track_pitch_y)}]
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset $track_offset_x -y_offset $track_offset_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set dual_master [$db findMaster $macro_dual]
set dual_width  [um [$dual_master getWidth]]
set dual_height [um [$dual_master getHeight]]

# R0 keeps the pins on the south edge, MX turns them north.
proc put_macro {path x y orientation} {
  set inst [find_instance $path]
  set x [expr {$::core_x + floor(($x - $::core_x) / $::track_pitch_x + 1e-6) * $::track_pitch_x}]
  set y [expr {$::core_y + floor(($y - $::core_y) / $::track_pitch_y + 1e-6) * $::track_pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-40s %9.2f %9.2f %s" $path $x $y $orientation]
}

# tail memory, south-west, pins up into the front end
put_macro $macro_tail $core_x $core_y MX

# FFT column: FFT-A north facing down, FFT-B south facing up
set fft_x [expr {$core_x + $front_end_width}]
put_macro $macro_fft_a $fft_x [expr {$core_top - $dual_height}] R0
put_macro $macro_fft_b $fft_x $core_y MX

# Kernel slices, north to south. Each has two macros on top facing down into
# its channel and two below facing up; four equal gaps take the rest of the
# fixed height. The east column starts a trunk gap after the west one.
set slice_x        [expr {$fft_x + $fft_column_width + $clock_notch}]
set slice_east_x   [expr {$slice_x + $coef_width + $slice_trunk_gap}]
set slice_channel  [expr {($core_height - $slice_fixed_height) / 3.0}]
set slice_gap      [expr {($slice_fixed_height - 6.0 * $coef_height) / 4.0}]
set slice_pitch    [expr {2.0 * $coef_height + $slice_channel + $slice_gap}]
puts [format "floorplan: slice channel %.2f um, gap %.2f um, trunk gap %.2f um at x %.2f" \
        $slice_channel $slice_gap $slice_trunk_gap [expr {$slice_x + $coef_width}]]

set index 0
foreach kernel $slice_order {
  set top    [expr {$core_top - $slice_gap - $index * $slice_pitch}]
  set upper  [expr {$top - $coef_height}]
  set lower  [expr {$top - 2.0 * $coef_height - $slice_channel}]
  set prefix u_kernel/u_slice_$kernel
  put_macro $prefix/u_coef_0/u_macro $slice_x      $upper R0
  put_macro $prefix/u_coef_1/u_macro $slice_east_x $upper R0
  put_macro $prefix/u_coef_2/u_macro $slice_x      $lower MX
  put_macro $prefix/u_coef_3/u_macro $slice_east_x $lower MX
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# keep-out: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_top      [um [$die_box yMax]]
set notch_centre [expr {$fft_x + $fft_column_width + $clock_notch / 2.0}]
set front_end_east [expr {$core_x + $front_end_width}]

# Kept pins stand where the released LEF has them, each on its layer and at
# its size. Without a list the pins are placed by side below.
if {$kept_pins ne ""} {
  set pin_file [open $kept_pins]
  set kept 0
  foreach line [split [read $pin_file] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 6} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr kept
  }
  close $pin_file
  set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$kept != $signal_pins} {
    error "floorplan: $kept pins kept from $kept_pins, but the block has $signal_pins signal pins"
  }
  puts "floorplan: $kept pins kept from $kept_pins"
} else {
  # The clock pin is on the lower trunk layer, so that the clock leaves it on
  # the trunk layers from the start.
  place_pin -pin_name clk -layer $clock_pin_layer -location [list $notch_centre $die_top] \
    -force_to_die_boundary

  set clock_ports {}
  foreach pattern $pins_north {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ne "clk"} {
        lappend clock_ports $name
      }
    }
  }
  set scan_ports [lsearch -all -inline -glob $clock_ports scan_in*]
  lappend scan_ports {*}[lsearch -all -inline -glob $clock_ports scan_out*]
  set control_ports [lsearch -all -inline -not -glob $clock_ports scan_in*]
  set control_ports [lsearch -all -inline -not -glob $control_ports scan_out*]

  set control_west [expr {$notch_centre - 120.0}]
  set control_east [expr {$notch_centre + 120.0}]
  set_io_pin_constraint -pin_names $control_ports -region top:$control_west-$control_east
  set_io_pin_constraint -pin_names $scan_ports -region top:$core_x-$front_end_east
  set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
  set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
}

write_stage $::env(FLOW_OUT)
