# ============================================================================
# window_power.tcl  standard-cell power of activity windows
# ============================================================================

source $::env(FLOW_SETTINGS)

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read one corner per session. Both corners name their cells alike, so a
# session that held both could mix the two corners' power.
set corner ""
if {[info exists ::env(POWER_CORNER)]} {
  set corner $::env(POWER_CORNER)
}
switch -- $corner {
  typical {
    set libraries [list $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach macro [list $macro_coef $macro_dual] {
      lappend libraries $kit_root/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
  }
  slow {
    set libraries [list $kit_slow_lib {*}$macro_slow_libs]
  }
  default {
    error "window_power: POWER_CORNER is '$corner', not typical or slow"
  }
}
foreach lib $libraries {
  read_liberty $lib
  puts "window_power: $corner corner, [file tail $lib]"
}

read_def $::env(POWER_DEF)
read_sdc $::env(FLOW_SDC)

# driver pins without parasitics, full and partial
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers [dict create full {} partial {}]
  set counts [dict create]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section full
      dict set counts full $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
      dict lappend drivers $section $pin
    } elseif {[string trim $line] ne ""} {
      error "window_power: unparsed parasitic annotation line '$line'"
    }
  }
  foreach section {full partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
      error "window_power: parasitic annotation report without its $section count or list"
    }
  }
  return $drivers
}

# Extracted parasitics
if {![info exists ::env(POWER_SPEF)] || ![file readable $::env(POWER_SPEF)]} {
  error "window_power: no extracted parasitics (POWER_SPEF unset or unreadable)"
}
set spef $::env(POWER_SPEF)
set driver_count [llength [dict get [unannotated_drivers] full]]
set scale 1.0
if {[dict exists $extraction_c_scale $corner]} {
  set scale [dict get $extraction_c_scale $corner]
}

# A corner with a scale reads a copy whose capacitance unit is scaled, as
# sign-off scales its extraction, because read_spef takes no scale.
if {$scale != 1.0} {
  set copy $spef.$corner.[pid]
  set input [open $spef]
  set output [open $copy w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set scaled 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $output "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $output $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET *} $line]} {
      break
    }
  }
  if {$scaled} {
    fcopy $input $output
  }
  close $input
  close $output
  if {!$scaled} {
    file delete $copy
    error "window_power: no '*C_UNIT 1 PF' line in the header of $spef"
  }
  set status [catch {read_spef $copy} message]
  file delete $copy
  if {$status} {
    error "window_power: $spef not read: $message"
  }
} else {
  read_spef $spef
}
puts "window_power: $corner corner, parasitics of $spef, capacitance scaled by $scale"

# Every driver must be annotated but those of nets with neither loads nor
# wires (unused macro outputs), which the extraction leaves out.
set block [ord::get_db_block]
set unannotated [unannotated_drivers]
set bare [dict get $unannotated partial]
set unloaded 0
foreach name [dict get $unannotated full] {
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0 && [$net getWire] eq "NULL"} {
    incr unloaded
  } else {
    lappend bare $name
  }
}
foreach name [lrange $bare 0 19] {
  puts "window_power: no parasitics at $name"
}
if {[llength $bare] > 0} {
  error "window_power: [llength $bare] drivers without parasitics from $spef"
}
set wired [expr {$driver_count - [llength [dict get $unannotated full]]}]
if {$wired <= 0} {
  error "window_power: no driver annotated from $spef"
}
puts "window_power: $wired drivers annotated from $spef, $unloaded without loads or wires"

# The simulator's SAIF lists the nets of the flat netlist, which read_saif
# does not take, since it matches names to pins. Each net's activity is set
# on its driver pin instead, and loads follow from their driver.
proc annotate_nets {saif scope} {
  set block [ord::get_db_block]
  set channel [open $saif]
  set text [read $channel]
  close $channel
  if {![regexp {\(DURATION (\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE 1 ps\)} $text]} {
    error "window_power: $saif has no duration in ps"
  }
  set seconds [expr {$duration * 1e-12}]
  set period [[sta::find_clock clk] period]
  set cycles [expr {$seconds / $period}]
  puts "window_power: $saif, [format %.0f $cycles] cycles of $period s"
  set scope_open [string first "(INSTANCE [lindex [split $scope /] end]" $text]
  if {$scope_open < 0} {
    error "window_power: no scope $scope in $saif"
  }
  set nets 0
  set annotated 0
  set missing {}
  foreach {all name high toggles} [regexp -all -inline -line \
      {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} \
      [string range $text $scope_open end]] {
    incr nets
    set name [regsub -all {\\(.)} $name {\1}]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # the database keeps bus brackets of plain names escaped
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      # an output port whose net has another name is counted at its driver
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        continue
      }
      lappend missing $name
      continue
    }
    set driver [$net getFirstOutput]
    # transitions per second, the unit that the pin activity takes
    set activity [expr {$toggles / $seconds}]
    set duty [expr {double($high) / $duration}]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
      set pin NULL
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set pin [sta::find_pin [$bterm getName]]
        }
      }
    }
    if {$pin eq "NULL" || $pin eq ""} {
      lappend missing $name
      continue
    }
    sta::set_power_pin_activity $pin $activity $duty
    incr annotated
  }
  puts "window_power: $saif, $nets nets, $annotated driver pins annotated, [llength $missing] not found"
  foreach name [lrange $missing 0 19] {
    puts "window_power: no driver for $name"
  }
  return [list $nets $annotated [llength $missing]]
}

# One line per window and corner: internal, switching, leakage and total
# power in watts, of the standard cells (sequential, combinational and clock
# groups) and of the macros.
set scene [sta::cmd_scene]
foreach window $::env(POWER_WINDOWS) {
  lassign [split $window =] name saif
  lassign [annotate_nets $saif $::env(POWER_SCOPE)] nets annotated missing
  report_activity_annotation
  report_power -digits 6
  set groups [sta::design_power $scene]
  set cells {}
  foreach part {0 1 2 3} {
    lappend cells [expr {[lindex $groups [expr {4 + $part}]] + [lindex $groups [expr {8 + $part}]] \
                         + [lindex $groups [expr {12 + $part}]]}]
  }
  set macros [lrange $groups 16 19]
  puts "window_power $name $corner cells [join $cells { }] macros [join $macros { }]"

  # standard-cell power by unit, from each instance's name
  if {[info exists ::env(POWER_UNITS)]} {
    set totals [dict create]
    foreach cell [get_cells *] {
      set inst_name [get_full_name $cell]
      set unit other
      foreach {label pattern} $::env(POWER_UNITS) {
        if {[string match $pattern $inst_name]} {
          set unit $label
          break
        }
      }
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
      }
      lassign [sta::instance_power $cell $scene] internal switching leakage total
      dict set totals $unit [expr {[dict exists $totals $unit] ? [dict get $totals $unit] + $total : $total}]
    }
    dict for {unit total} $totals {
      puts [format "window_power_unit %s %s %s %.6f" $name $corner $unit [expr {$total * 1e3}]]
    }
  }
  puts "window_power_annotation $name $corner nets $nets annotated $annotated missing $missing parasitics spef $wired"
}
