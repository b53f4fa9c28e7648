# ============================================================================
# eco_edit.tcl  revision 1 netlist edit on the release layout
# ============================================================================
# The edits come from eco_netlist.py, by name. Every cell of the release
# stays where it is: the new cells are legalized with the others locked.

source [file normalize [file dirname [info script]]/../../flow/post_place.tcl]

read_kit_corners
read_stage $::env(FLOW_IN)
set output $::env(FLOW_OUT)
file mkdir $output
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# Names of the netlist with the database's escapes
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_edit: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    $net setSigType SIGNAL
  }
  return $net
}

# Clock gates are held from repair; the hold is lifted for the edit only.
proc pin_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_edit: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend ::touched [$old_net getName]
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::touched [$net getName]
}

set touched {}
set release_cells {}
set handle [open $output/release_cells.txt w]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] 1
  puts $handle [list [$inst getName] [[$inst getMaster] getName]]
}
close $handle

# ----------------------------------------------------------------------------
# Fill out, so the new cells find free sites
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Removed logic
# ----------------------------------------------------------------------------
set removed_nets {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend removed_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------------
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
}
foreach item $eco_connections {
  lassign $item name pin net_name
  pin_connect [find_inst $name] $pin [net_of $net_name]
}

# the new registers are plain reset flops of the kit, swapped for their twins
set scan_master [[ord::get_db] findMaster [dict get $scan_twins sg13g2_dfrbpq_1]]
set new_flops {}
foreach item $eco_flops {
  lassign $item name q data siblings
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  lappend new_cells $inst
  lappend new_flops [list $inst $siblings]
  pin_connect $inst Q [net_of $q]
  pin_connect $inst D [net_of $data]
}

# Reconnected pins of the release's cells
foreach item $eco_reconnects {
  lassign $item name pin net_name
  pin_connect [find_inst $name] $pin [net_of $net_name]
}

# Nets that the edit left without a pin
set emptied 0
foreach net [lsort -unique $removed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the release cells on its nets,
# and then moves to the mean place of all its neighbours, new cells
# included, until the places settle, so that a chain of new cells between
# two far units is spread along the way and not heaped at one end.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend found [$neighbour getName]
      }
    }
  }
  return $found
}

proc mean_place {names places} {
  set x 0
  set y 0
  set n 0
  foreach name $names {
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] px py
      incr x $px
      incr y $py
      incr n
    }
  }
  if {$n == 0} {
    return {}
  }
  list [expr {$x / $n}] [expr {$y / $n}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set around {}
foreach inst $new_cells {
  dict set around [$inst getName] [neighbours $inst]
}
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set place [mean_place [dict get $around [$inst getName]] $placed]
    if {$place eq {}} {
      lappend still $inst
    } else {
      dict set placed [$inst getName] $place
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco_edit: [llength $waiting] new cells have no placed neighbour"
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    dict set placed [$inst getName] [mean_place [dict get $around [$inst getName]] $placed]
  }
}
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ----------------------------------------------------------------------------
# A new register takes the clock, reset and scan enable of the nearest
# register that shares its clock gate and reset. The kit's fanout limit of
# 8 binds every buffer of those trees, so where that register's net is full
# the new one joins the net one buffer above it, or higher.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc net_with_room {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] - 1 < $::max_fanout} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      return "NULL"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

foreach item $new_flops {
  lassign $item inst siblings
  set best ""
  foreach name $siblings {
    set sibling [find_inst $name]
    if {$best eq "" || [distance $inst $sibling] < [distance $inst $best]} {
      set room {}
      foreach pin {CLK RESET_B SCE} {
        lappend room [net_with_room [[$sibling findITerm $pin] getNet]]
      }
      if {"NULL" ni $room} {
        set best $sibling
        set best_nets $room
      }
    }
  }
  if {$best eq ""} {
    error "eco_edit: no register beside [$inst getName] has room on its clock, reset and scan enable trees"
  }
  foreach pin {CLK RESET_B SCE} net $best_nets {
    pin_connect $inst $pin $net
  }
  puts "eco_edit: [$inst getName] clocked beside [$best getName] on [join [lmap net $best_nets {$net getName}] {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[k] to scan_out[k] through the scan data pins,
# with hold buffers on some links. A new register goes after the nearest
# register of a shortest chain, never at a chain's end.
proc link_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $iterm]
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      foreach next [link_loads [$output getNet]] {
        lappend found [list $iterm [lindex $next 1]]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set chains {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set net [$bterm getNet]
    while {1} {
      set next [link_loads $net]
      if {[llength $next] != 1} {
        break
      }
      set inst [[lindex $next 0 1] getInst]
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    dict set chains $index $flops
  }
  return $chains
}

# A link through buffers or inverters may share them with the logic, and an
# inverter on it flips the chain's data, so a new register only goes on a
# direct link.
proc direct_link {flop} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
  }
  return 0
}

set chains [trace_chains]
set lengths {}
dict for {index flops} $chains {
  lappend lengths [llength $flops]
}
puts "eco_edit: chains before [lsort -integer -unique $lengths] flops"

foreach item $new_flops {
  set inst [lindex $item 0]
  set shortest [tcl::mathfunc::min {*}[lmap {index flops} $chains {llength $flops}]]
  set best ""
  set best_chain ""
  dict for {index flops} $chains {
    if {[llength $flops] != $shortest} {
      continue
    }
    foreach flop [lrange $flops 0 end-1] {
      if {![direct_link $flop]} {
        continue
      }
      if {$best eq "" || [distance $inst $flop] < [distance $inst $best]} {
        set best $flop
        set best_chain $index
      }
    }
  }
  # the links that leave the chosen register move to the new one
  set q_net [[$best findITerm Q] getNet]
  set links [link_loads $q_net]
  if {[llength $links] != 1 || [lindex $links 0 0] ne [lindex $links 0 1]} {
    error "eco_edit: direct scan link after [$best getName] not found"
  }
  set first [lindex $links 0 0]
  pin_connect [$first getInst] [[$first getMTerm] getName] [[$inst findITerm Q] getNet]
  pin_connect $inst SCD $q_net
  set flops [dict get $chains $best_chain]
  set position [lsearch -exact $flops $best]
  dict set chains $best_chain [linsert $flops [expr {$position + 1}] $inst]
  puts "eco_edit: [$inst getName] joins chain $best_chain after [$best getName]"
}

set lengths {}
dict for {index flops} [trace_chains] {
  lappend lengths [llength $flops]
}
puts "eco_edit: chains after [lsort -integer -unique $lengths] flops"

# ----------------------------------------------------------------------------
# Legalization with the release's cells locked
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
connect_supplies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
set nets {}
foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
foreach inst $new_cells {
  foreach net [signal_nets [list $inst]] {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $output/touched_nets.txt w]
foreach net $nets {
  puts $handle [$net getName]
}
close $handle
puts "eco_edit: [llength $eco_cells] cells and [llength $eco_flops] registers added, [llength $eco_removed] cells\
      removed, $emptied nets emptied, [llength $eco_reconnects] pins reconnected, [llength $nets] nets to route"

global_route -end_incremental -congestion_report_file $output/congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
route_nets $output/drc.rpt $route_time_limit

write_stage $output
