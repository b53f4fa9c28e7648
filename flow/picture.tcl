# ============================================================================
# picture.tcl  image of the placed layout
# ============================================================================

# The window stays open after an error, so every error ends the run here.
if {[catch {
  source [file dirname [info script]]/common.tcl

  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  # cells and macros over the Metal5 straps, without tracks and top straps
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  # Without -area the offscreen view has no extent and no image is written.
  set die [[ord::get_db_block] getDieArea]
  set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  save_image -area $area -width 2400 [file normalize $::env(PICTURE)]
} message]} {
  puts "picture: $message"
  exit 1
}
exit
