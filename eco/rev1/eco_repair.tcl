# ============================================================================
# eco_repair.tcl  repair round of revision 1, release cells locked
# ============================================================================
# The release's repair round runs as it is, with its legalization wrapped:
# every cell that the release layout has, with its master unchanged, is
# locked, so only new and resized cells move.

set release_masters {}
set handle [open $::env(ECO_RELEASE_CELLS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set release_masters {*}$line
  }
}
close $handle

rename detailed_placement legalize_all

proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::release_masters $name]
        && [dict get $::release_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 legalize_all $args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco_repair: legalized with [llength $locked] release cells locked"
}

source [file normalize [file dirname [info script]]/../../flow/eco.tcl]
