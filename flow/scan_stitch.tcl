# ============================================================================
# scan_stitch.tcl  scan chains of equal length by location
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------------
# Flops and chain lengths
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set base_length [expr {$flop_count / $scan_chain_count}]
set longer      [expr {$flop_count % $scan_chain_count}]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$base_length + ($chain < $longer ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Chain terminals
# ----------------------------------------------------------------------------
# scan_out is a port, so the last flop of each chain is a port register: it
# must be clocked near the mean arrival of the other port registers and must
# leave reset known. The last flops are therefore taken from the flops on
# the ungated root clock whose reset pin is driven by the reset tree, not by
# a tie cell, nearest to the north edge where the scan pins are. The reset
# synchronizer's own flops are never taken.
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set root_clock_net [[[find_instance $clock_mux] findITerm X] getNet]
set candidates {}
foreach member $flops {
  set inst [lindex $member 0]
  if {[[$inst findITerm CLK] getNet] ne $root_clock_net} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [string match sg13g2_tie* [driver_master $reset]]} {
    continue
  }
  if {[string match $scan_no_chain_end [$inst getName]] || [string match *u_reset_sync* [$inst getName]]} {
    continue
  }
  lappend candidates $member
}
if {[llength $candidates] < $scan_chain_count} {
  error "scan_stitch: only [llength $candidates] flops can end a chain, $scan_chain_count needed"
}
set terminals [lrange [lsort -integer -decreasing -index 2 $candidates] 0 [expr {$scan_chain_count - 1}]]
set terminal_names [lmap member $terminals {[lindex $member 0] getName}]
set rest {}
foreach member $flops {
  if {[[lindex $member 0] getName] ni $terminal_names} {
    lappend rest $member
  }
}
set flops $rest
# the partition below places one flop fewer in each chain
set lengths [lmap length $lengths {expr {$length - 1}}]
puts "scan_stitch: [llength $candidates] flops can end a chain, the $scan_chain_count nearest the north edge do"

# ----------------------------------------------------------------------------
# Partition by location
# ----------------------------------------------------------------------------
# Columns of equal count by x, then tiles of one chain each by y within a
# column; each tile is walked in bands from north to south, alternating
# direction, so neighbours in a chain are neighbours on the die.
set columns [expr {int(sqrt($scan_chain_count))}]
while {$scan_chain_count % $columns != 0} {
  incr columns -1
}
set per_column [expr {$scan_chain_count / $columns}]
set band_height [dbu 20.0]

proc snake_order {members band_height} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $member]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
set chain 0
for {set column 0} {$column < $columns} {incr column} {
  set column_lengths [lrange $lengths $chain [expr {$chain + $per_column - 1}]]
  set column_size [tcl::mathop::+ {*}$column_lengths]
  set column_flops [lrange $by_x $start [expr {$start + $column_size - 1}]]
  incr start $column_size
  set by_y [lsort -integer -decreasing -index 2 $column_flops]
  set offset 0
  foreach length $column_lengths {
    set tile [lrange $by_y $offset [expr {$offset + $length - 1}]]
    incr offset $length
    lappend chains [lmap member [snake_order $tile $band_height] {lindex $member 0}]
    incr chain
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Each chain gets the terminal nearest to its last flop, chains in turn from
# the one whose nearest terminal is farthest, so that no chain is left with
# a terminal across the die.
proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}
proc location {inst} {
  lassign [$inst getLocation] x y
  list $inst $x $y
}
set open_chains {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend open_chains $index
}
while {[llength $open_chains]} {
  set worst -1
  foreach index $open_chains {
    set tail [location [lindex $chains $index end]]
    set nearest [lindex [lsort -integer -index 0 [lmap terminal $terminals {list [distance $tail $terminal] $terminal}]] 0]
    if {[lindex $nearest 0] > $worst} {
      set worst [lindex $nearest 0]
      set pick [list $index [lindex $nearest 1]]
    }
  }
  lassign $pick index terminal
  lset chains $index [concat [lindex $chains $index] [list [lindex $terminal 0]]]
  set terminals [lsearch -all -inline -not -exact $terminals $terminal]
  set open_chains [lsearch -all -inline -not -exact $open_chains $index]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan outputs are tied low until now: their tie cells go, and each port
# gets a net of its own driven by the chain's last flop.
proc free_output_port {block name index} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $block "scan_out_chain_$index"]
  $bterm connect $net
  return $net
}

# Each scan input gets a buffer at its pin, so that repair can buffer the
# long way to the chain's first flop; a port's own net is not repaired.
proc input_buffer {block name index} {
  set port_side [port_net $block $name]
  set bterm [$block findBTerm $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_in_buffer_$index"]
  set net [odb::dbNet_create $block "scan_in_chain_$index"]
  [$buffer findITerm A] connect $port_side
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [dbu 10.0]}]
  $buffer setPlacementStatus PLACED
  return $net
}

set index 0
foreach members $chains {
  set previous [input_buffer $block "$scan_in_port\[$index\]" $index]
  foreach inst $members {
    set input [$inst findITerm SCD]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $inst]
  }
  set out_net [free_output_port $block "$scan_out_port\[$index\]" $index]
  set last [lindex $members end]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan_stitch: chain %2d  %5d flops  %s -> %s" $index [llength $members] \
          [[lindex $members 0] getName] [$last getName]]
  incr index
}
puts "scan_stitch: $flop_count flops in $scan_chain_count chains"

connect_supplies

write_stage $::env(FLOW_OUT)
