# ============================================================================
# post_place.tcl  corners and clock nets for stages after placement
# ============================================================================

source [file dirname [info script]]/common.tcl

# Hold is repaired at the fast corner as well, so every stage after the
# tree reads both corners. The slow corner comes first and leads the reports.
proc read_kit_corners {} {
  global kit_tech_lef kit_cell_lef macro_lefs kit_slow_lib macro_slow_libs kit_fast_lib macro_fast_libs
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [list $kit_slow_lib {*}$macro_slow_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [list $kit_fast_lib {*}$macro_fast_libs] {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# A sink is a clock pin of a register or a macro; clock gates are part of
# the tree, not sinks.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match {[AB]_CLK} $pin]
  }
  expr {$pin eq "CLK" && ![string match *lgcp* [$master getName]]}
}

# Nets from the clock port down to the sinks, through the mux, gates and
# buffers, as {net leaf} pairs; a leaf net reaches at least one sink.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set result {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_sink $iterm]} {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    lappend result [list $net $leaf]
  }
  return $result
}
