# ============================================================================
# eco_picture.tcl  new cells of revision 1 over its layout
# ============================================================================

# The window stays open after an error, so every error ends the run here.
if {[catch {
  source [file normalize [file dirname [info script]]/../../flow/common.tcl]

  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  # cells and macros only, the new ones highlighted
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  set count 0
  foreach pattern $::env(PICTURE_CELLS) {
    incr count [select -type Inst -name $pattern -highlight 0]
  }
  puts "picture: $count new cells highlighted"
  set die [[ord::get_db_block] getDieArea]
  set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  save_image -area $area -width 800 [file normalize $::env(PICTURE)]
} message]} {
  puts "picture: $message"
  exit 1
}
exit
