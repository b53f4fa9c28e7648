# ============================================================================
# trunk_report.tcl  layers, width and spacing of clock trunk nets
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set tech    [ord::get_db_tech]
set allowed [lmap name [split $trunk_layers -] {$tech findLayer $name}]
set allowed_names [lmap layer $allowed {$layer getName}]
set allowed_range [lsearch -all -inline [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : ""}}] ?*]
set first [lsearch $allowed_range [lindex $allowed_names 0]]
set last  [lsearch $allowed_range [lindex $allowed_names end]]
set allowed_names [lrange $allowed_range $first $last]

# Wire length of one net by layer, in um, and the length drawn at the
# default width (paths that carry no rule). Vias are not counted as wire,
# and a patch counts as its layer with no length.
set decoder [odb::dbWireDecoder]
proc wire_by_layer {net} {
  set lengths {}
  set ::default_width_um 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set ruled 0
  set decoder $::decoder
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set previous {}
        set ruled 0
      } \
      $odb::dbWireDecoder_RULE {
        set ruled 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {[llength $previous]} {
          set length [um [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]
          if {$length > 0} {
            set name [[$decoder getLayer] getName]
            set sum [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
            dict set lengths $name [expr {$sum + $length}]
            if {!$ruled} {
              set ::default_width_um [expr {$::default_width_um + $length}]
            }
          }
        }
        set previous [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_RECT {
        set name [[$decoder getLayer] getName]
        if {![dict exists $lengths $name]} {
          dict set lengths $name 0.0
        }
      }
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Every clock net above the leaves, and the scan clock's to the mux
# ----------------------------------------------------------------------------
set misses 0
set trunks 0
set scan_nets [scan_clock_nets]
set scan_verdicts {}
set report [open $::env(TRUNK_REPORT) w]
puts $report "pin access allowed off $trunk_layers: $trunk_pin_access_um um for each pin of a net"
puts $report [format "%-44s %-14s %8s %8s  %s" net rule "width x" "space x" "wire um by layer"]
foreach net [clock_trunk_nets] {
  incr trunks
  set problems {}
  set rule [$net getNonDefaultRule]
  set rule_name -
  set width_factor 0.0
  set spacing_factor 0.0
  if {$rule eq "NULL"} {
    lappend problems "no non-default rule"
  } else {
    set rule_name [$rule getName]
    set width_factor 1e9
    set spacing_factor 1e9
    foreach name $allowed_names {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        set width_factor 0.0
        set spacing_factor 0.0
        continue
      }
      set width_factor   [expr {min($width_factor, double([$layer_rule getWidth]) / [$layer getWidth])}]
      set spacing_factor [expr {min($spacing_factor, double([$layer_rule getSpacing]) / [$layer getSpacing])}]
    }
    if {$width_factor < $trunk_width_factor - 1e-6} {
      lappend problems [format "width %.2f x" $width_factor]
    }
    if {$spacing_factor < $trunk_spacing_factor - 1e-6} {
      lappend problems [format "spacing %.2f x" $spacing_factor]
    }
  }
  set lengths [wire_by_layer $net]
  if {![dict size $lengths]} {
    lappend problems "no wire"
  }
  # Pins of the clock cells are on Metal1, so each pin may take a short way
  # up through the lower layers; more wire than that there is a miss.
  set layer_text {}
  set off_layers 0.0
  dict for {name length} $lengths {
    lappend layer_text [format "%s %.1f" $name $length]
    if {$name ni $allowed_names} {
      set off_layers [expr {$off_layers + $length}]
    }
  }
  # A port pin on a trunk layer takes the same short access as a cell pin.
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$default_width_um > $trunk_pin_access_um * $pin_count} {
    lappend problems [format "%.1f um at the default width" $default_width_um]
  }
  set access_limit [expr {$trunk_pin_access_um * $pin_count}]
  if {$off_layers > $access_limit} {
    lappend problems [format "%.1f um off %s, over %.1f um of pin access" $off_layers $trunk_layers $access_limit]
  }
  set verdict [expr {[llength $problems] ? "MISS" : "ok"}]
  if {[llength $problems]} {
    incr misses
  }
  if {$net in $scan_nets} {
    lappend scan_verdicts "[$net getName] $verdict"
  }
  puts $report [format "%-44s %-14s %8.2f %8.2f  %s%s" [$net getName] $rule_name $width_factor $spacing_factor \
                  [join $layer_text ", "] [expr {[llength $problems] ? "  MISS: [join $problems {; }]" : ""}]]
}
close $report

puts "trunk_report: $trunks clock nets above the leaves, [llength $scan_nets] of them the scan clock's,\
      allowed layers [join $allowed_names {, }], at least $trunk_width_factor x width and $trunk_spacing_factor x spacing"
foreach verdict $scan_verdicts {
  puts "trunk_report: scan clock net $verdict"
}
if {$trunks == 0} {
  puts "trunk_report: FAIL, no clock net above the leaves was found"
  exit 1
}
if {$misses} {
  puts "trunk_report: FAIL, $misses of $trunks nets miss, see $::env(TRUNK_REPORT)"
  exit 1
}
puts "trunk_report: PASS, all $trunks nets"
