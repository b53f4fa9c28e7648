# ============================================================================
# timing_report.tcl  placed setup paths by class, slow corner
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_def $::env(CHECK_DEF)
read_timing_setup
estimate_parasitics -placement

set block [ord::get_db_block]

proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_class {start end} {
  global report_multiplier_ends report_cross_die_um
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  set start_cell [$start instance]
  if {[[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} {
    return "macro read"
  }
  set end_name [get_full_name [$end instance]]
  set start_name [get_full_name $start_cell]
  foreach pattern $report_multiplier_ends {
    if {[string match $pattern $end_name] || [string match $pattern $start_name]} {
      return multiplier
    }
  }
  lassign [location $start] start_x start_y
  lassign [location $end] end_x end_y
  if {abs($start_x - $end_x) + abs($start_y - $end_y) > $report_cross_die_um} {
    return cross-die
  }
  return other
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint, sorted into classes
# ----------------------------------------------------------------------------
set classes {"macro read" multiplier cross-die port other}
set worst {}
foreach class $classes {
  dict set count $class 0
  dict set failing $class 0
}
set paths [find_timing_paths -path_delay max -group_path_count $report_path_count \
             -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $start $end]
  }
}

puts "timing_report: func mode, slow corner, derates of the constraints, placement parasitics"
puts "timing_report: [llength $paths] endpoints read, worst first"
puts [format "timing_report: %-11s %9s %9s %10s  %s" class endpoints failing "slack ns" "worst path"]
foreach class $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end
    puts [format "timing_report: %-11s %9d %9d %10.3f  %s -> %s" $class \
            [dict get $count $class] [dict get $failing $class] $slack \
            [get_full_name $start] [get_full_name $end]]
  } else {
    puts [format "timing_report: %-11s %9d %9d %10s" $class 0 0 -]
  }
}
puts [format "timing_report: WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Worst path of each class in full
# ----------------------------------------------------------------------------
foreach class $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end
    puts "\n=== $class"
    report_checks -path_delay max -from [list $start] -to [list $end] -fields {slew cap fanout} -digits 3
  }
}
