# ============================================================================
# views_lef_check.tcl  outline, pins and layers of the block abstract
# ============================================================================
# Run as tclsh flow/views_lef_check.tcl LEF DEF with FLOW_SETTINGS set. The
# abstract session sources it and checks the LEF before keeping it.

if {![info exists design_top]} {
  source $::env(FLOW_SETTINGS)
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set abstract_obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set abstract_supply_layer       TopMetal1
set abstract_free_layers        {TopVia2 TopMetal2}
set abstract_tolerance_um       0.0005

# ----------------------------------------------------------------------------
# DEF outline and ports
# ----------------------------------------------------------------------------
proc def_facts {def} {
  set handle [open $def]
  set units 0
  set die {}
  set ports {}
  set in_pins 0
  while {[gets $handle line] >= 0} {
    if {$in_pins} {
      if {[regexp {^\s*END PINS} $line]} {
        break
      }
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        lappend ports [string map {\\ {}} $name]
      }
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    }
  }
  close $handle
  if {!$units || ![llength $die] || !$in_pins} {
    error "views_lef: no UNITS, DIEAREA or PINS section in $def"
  }
  list [lmap value $die {expr {double($value) / $units}}] $ports
}

# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
# A dict of the macros by name, each with class, origin, size, pins (use and
# shapes as {layer x0 y0 x1 y1}) and obstruction shapes. A line inside a port
# or an obstruction that the reader does not know is kept as unparsed, and
# each one is a miss.
proc read_abstract {lef} {
  set handle [open $lef]
  set macros {}
  set macro {}
  set section none
  set number 0
  set unparsed {}
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$macro eq ""} {
      if {$keyword eq "MACRO"} {
        set macro [lindex $words 1]
        set class {}
        set origin {0 0}
        set size {}
        set pins {}
        set obstructions {}
      }
      continue
    }
    switch -- $section {
      none {
        switch -- $keyword {
          CLASS  { set class [lindex $words 1] }
          ORIGIN { set origin [lrange $words 1 2] }
          SIZE   { set size [list [lindex $words 1] [lindex $words 3]] }
          PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set shapes {}
            set section pin
          }
          OBS {
            set section obs
            set layer {}
          }
          END {
            dict set macros $macro [dict create class $class origin $origin size $size pins $pins \
                                      obstructions $obstructions]
            set macro {}
          }
        }
      }
      pin {
        switch -- $keyword {
          USE  { set use [lindex $words 1] }
          PORT {
            set section port
            set layer {}
          }
          END {
            dict set pins $pin [dict create use $use shapes $shapes]
            set section none
          }
        }
      }
      port - obs {
        switch -- $keyword {
          LAYER { set layer [lindex $words 1] }
          RECT {
            set box [lrange $words 1 4]
            if {[lindex $words 1] eq "MASK"} {
              set box [lrange $words 3 6]
            }
            if {$section eq "port"} {
              lappend shapes [list $layer {*}$box]
            } else {
              lappend obstructions [list $layer {*}$box]
            }
          }
          END {
            set section [expr {$section eq "port" ? "pin" : "none"}]
          }
          default {
            lappend unparsed "line $number: $line"
          }
        }
      }
    }
  }
  close $handle
  if {$macro ne ""} {
    lappend unparsed "macro $macro has no END"
  }
  list $macros $unparsed
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc expected_side {port} {
  foreach {side patterns} [list west $::pins_west east $::pins_east north $::pins_north] {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $side
      }
    }
  }
  return {}
}

proc expected_layer {port side} {
  if {$port eq $::clock_port} {
    return $::clock_pin_layer
  }
  expr {$side eq "north" ? $::pin_layer_vertical : $::pin_layer_horizontal}
}

proc near {a b} {
  expr {abs($a - $b) <= $::abstract_tolerance_um}
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# Misses of the abstract against the DEF, one line each, or none.
proc check_abstract {lef def} {
  lassign [def_facts $def] die ports
  lassign $die die_x0 die_y0 die_x1 die_y1
  set width  [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  lassign [read_abstract $lef] macros unparsed
  set misses [lmap item $unparsed {format "unparsed %s" $item}]

  # one block macro of the die's outline
  if {[dict keys $macros] ne [list $::design_top]} {
    lappend misses "macros [dict keys $macros], expected only $::design_top"
    return $misses
  }
  set macro [dict get $macros $::design_top]
  if {[dict get $macro class] ne "BLOCK"} {
    lappend misses "class '[dict get $macro class]', expected BLOCK"
  }
  lassign [dict get $macro size] size_x size_y
  if {$size_x eq "" || ![near $size_x $width] || ![near $size_y $height]} {
    lappend misses "size '[dict get $macro size]', expected the die's $width by $height"
  }
  lassign [dict get $macro origin] origin_x origin_y
  if {![near $origin_x [expr {-$die_x0}]] || ![near $origin_y [expr {-$die_y0}]]} {
    lappend misses "origin '[dict get $macro origin]', expected the die's corner at -$die_x0 -$die_y0"
  }
  set outline [list $die_x0 $die_y0 $die_x1 $die_y1]

  # every port once
  set pins [dict get $macro pins]
  foreach port $ports {
    if {![dict exists $pins $port]} {
      lappend misses "port $port has no pin"
    }
  }
  foreach name [dict keys $pins] {
    if {$name ni $ports} {
      lappend misses "pin $name is no port of the DEF"
    }
  }

  # signal pins on their edge and layer
  set placed 0
  set supplies [list $::power_net POWER $::ground_net GROUND]
  dict for {name pin} $pins {
    set shapes [dict get $pin shapes]
    if {![llength $shapes]} {
      lappend misses "pin $name has no shape"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $die_x0 - $::abstract_tolerance_um || $y0 < $die_y0 - $::abstract_tolerance_um ||
          $x1 > $die_x1 + $::abstract_tolerance_um || $y1 > $die_y1 + $::abstract_tolerance_um} {
        lappend misses "pin $name has a shape outside the outline on $layer"
      }
    }
    if {[dict exists $supplies $name]} {
      if {[dict get $pin use] ne [dict get $supplies $name]} {
        lappend misses "pin $name is USE [dict get $pin use], expected [dict get $supplies $name]"
      }
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne [list $::abstract_supply_layer]} {
        lappend misses "supply pin $name on [join $layers {, }], expected $::abstract_supply_layer only"
      }
      continue
    }
    set side [expected_side $name]
    if {$side eq ""} {
      lappend misses "pin $name matches no edge of the floorplan settings"
      continue
    }
    set layer [expected_layer $name $side]
    set on_edge 0
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer} {
        lappend misses "pin $name has a shape on $shape_layer, expected $layer"
        continue
      }
      switch -- $side {
        west  { set touches [near $x0 $die_x0] }
        east  { set touches [near $x1 $die_x1] }
        north { set touches [near $y1 $die_y1] }
      }
      set on_edge [expr {$on_edge || $touches}]
    }
    if {$on_edge} {
      incr placed
    } else {
      lappend misses "pin $name does not reach the $side edge on $layer"
    }
  }
  foreach {net use} $supplies {
    if {![dict exists $pins $net]} {
      lappend misses "no supply pin $net"
    }
  }

  # obstructions: a cover on each signal layer, nothing on the free layers
  set obstructions [dict get $macro obstructions]
  foreach layer $::abstract_obstruction_layers {
    set covered 0
    foreach shape $obstructions {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && [near [overlap_area [lrange $shape 1 4] $outline] [expr {$width * $height}]]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend misses "no obstruction over the whole outline on $layer"
    }
  }
  set allowed [list {*}$::abstract_obstruction_layers $::abstract_supply_layer]
  foreach layer [lsort -unique [lmap shape $obstructions {lindex $shape 0}]] {
    if {$layer ni $allowed} {
      lappend misses "obstruction on $layer, expected only on [join $allowed {, }]"
    }
  }
  foreach shape $obstructions {
    if {[lindex $shape 0] ne $::abstract_supply_layer} {
      continue
    }
    foreach {net use} $supplies {
      if {![dict exists $pins $net]} {
        continue
      }
      foreach pin_shape [dict get $pins $net shapes] {
        if {[overlap_area [lrange $shape 1 4] [lrange $pin_shape 1 4]] > 0} {
          lappend misses "obstruction on $::abstract_supply_layer over supply pin $net at [lrange $pin_shape 1 4]"
        }
      }
    }
  }
  foreach layer $::abstract_free_layers {
    set pin_shapes 0
    dict for {name pin} $pins {
      foreach shape [dict get $pin shapes] {
        if {[lindex $shape 0] eq $layer} {
          incr pin_shapes
        }
      }
    }
    set blocked [llength [lsearch -all -index 0 $obstructions $layer]]
    if {$pin_shapes || $blocked} {
      lappend misses "$layer holds $pin_shapes pin shapes and $blocked obstructions, expected none"
    }
  }
  set ::abstract_summary [format "%d ports, %d signal pins on their edges, outline %.2f x %.2f um" \
                            [llength $ports] $placed $width $height]
  return $misses
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
proc report_abstract {lef def} {
  set misses [check_abstract $lef $def]
  foreach miss $misses {
    puts "views_lef: MISS $miss"
  }
  if {[llength $misses]} {
    puts "views_lef: FAIL, [llength $misses] misses in $lef"
    return 0
  }
  puts "views_lef: PASS, $lef: $::abstract_summary"
  return 1
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh views_lef_check.tcl LEF DEF"
    exit 2
  }
  exit [expr {[report_abstract {*}$argv] ? 0 : 1}]
}
