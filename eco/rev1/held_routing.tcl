# ============================================================================
# held_routing.tcl  detailed routing with the routed nets held
# ============================================================================
# The detailed router rips up and reroutes neighbours in its way, and neither
# a FIXED wire type nor dont_touch stops it. For each detailed route of the
# ECO, every net that already has a route is made special, with a copy of
# its shapes as special wires, so the router sees a fixed obstacle and routes
# only the nets without a route. The copies are removed afterwards and the
# nets made regular again; their own routes are never changed.

# Every routed signal net but those named in FREE is held.
proc hold_routed_nets {free} {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $free [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      # The router takes a box's width from an even side, so a patch that is
      # odd both ways grows by one unit.
      if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
        incr x2
      }
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_held_nets {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# ----------------------------------------------------------------------------
# Nets beside the markers of a route check
# ----------------------------------------------------------------------------
# The markers are binned on a grid of 20 um; a net is freed when one of its
# shapes comes within MARGIN (um) of a marker. Nets with a non-default rule,
# the clock trunks, stay held: freed, a trunk was rerouted off Metal4 and
# Metal5 and below its double width, because its held neighbours could not
# make room for the rule.
proc route_markers {report} {
  set markers {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $markers
}

proc nets_near_markers {markers margin} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {20 * $units}]
  set boxes {}
  foreach marker $markers {
    lassign [lmap value $marker {expr {round($value * $units)}}] x1 y1 x2 y2
    set grow [expr {round($margin * $units)}]
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
        dict lappend boxes "$bx $by" $box
      }
    }
  }
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    set near 0
    while {!$near && [$shapes next $shape]} {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $bin}]} {!$near && $bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {!$near && $by <= $y2 / $bin} {incr by} {
          if {![dict exists $boxes "$bx $by"]} {
            continue
          }
          foreach box [dict get $boxes "$bx $by"] {
            lassign $box mx1 my1 mx2 my2
            if {$x1 <= $mx2 && $x2 >= $mx1 && $y1 <= $my2 && $y2 >= $my1} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      dict set found [$net getName] 1
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Detailed routing wrapped
# ----------------------------------------------------------------------------
# The first route holds every routed net. Where the check of the result
# still finds violations, the nets beside them are freed and the route runs
# again, up to held_route_passes times, with the margin widened each time.
set held_route_passes  3
set held_route_margins {1.0 2.0 4.0}

rename detailed_route detailed_route_unheld

proc held_passes {arguments} {
  set report [lindex $arguments [expr {[lsearch -exact $arguments -output_drc] + 1}]]
  set free {}
  for {set pass 0} {1} {incr pass} {
    set held [hold_routed_nets $free]
    puts "held_routing: pass $pass, [llength $held] routed nets held, [dict size $free] freed"
    set status [catch {detailed_route_unheld {*}$arguments} result options]
    release_held_nets $held
    if {$status != 0} {
      return -options $options $result
    }
    check_routes $report.check$pass
    set markers [route_markers $report.check$pass]
    puts "held_routing: pass $pass leaves [llength $markers] violations"
    if {[llength $markers] == 0 || $pass == $::held_route_passes} {
      break
    }
    set free [dict merge $free [nets_near_markers $markers [lindex $::held_route_margins $pass]]]
  }
  file copy -force $report.check$pass $report
}

# The route check reads the routes as they are. The held routes can take a
# long way round, so the antennas are checked on the detailed routes too. A
# repair there hops the wire to another layer, and the held passes that
# follow mend any rule that the hop breaks.
proc detailed_route {args} {
  if {[info level] > 1 && [lindex [info level -1] 0] eq "check_routes"} {
    return [uplevel 1 [list detailed_route_unheld {*}$args]]
  }
  held_passes $args
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    connect_supplies
    held_passes $args
  }
}
