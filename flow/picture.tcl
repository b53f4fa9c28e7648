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
  # cells named by PICTURE_CELLS highlighted over the macros, signals off
  if {[info exists ::env(PICTURE_CELLS)]} {
    gui::set_display_controls "Layers/*" visible false
    set count 0
    foreach pattern $::env(PICTURE_CELLS) {
      incr count [select -type Inst -name $pattern -highlight 0]
    }
    puts "picture: $count cells highlighted"
  }
  # Without -area the offscreen view has no extent and no image is written.
  set die [[ord::get_db_block] getDieArea]
  set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
  save_image -area $area -width $width [file normalize $::env(PICTURE)]
} message]} {
  puts "picture: $message"
  exit 1
}
exit
