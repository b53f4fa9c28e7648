# ============================================================================
# extract.tcl  parasitics of a routed DEF, as sign-off extracts them
# ============================================================================
# Run in OpenROAD: the layout tool's own extraction read long clock wires up
# to 0.3 ns faster than sign-off's on the same routes, so timing after routing
# is judged on this one. Run alone, EXTRACT_DEF in, EXTRACT_SPEF out; the
# clock report sources it for the procedure.

source [file dirname [info script]]/common.tcl

# Extraction of the loaded layout into a SPEF file, with sign-off's cut
# resistance and the kit's rules file. The timer sees none of it until the
# file is read back.
proc extract_as_signoff {spef} {
  global extraction_rules
  set_extraction_cuts
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef.part
  file rename -force $spef.part $spef
}

if {[info exists ::env(EXTRACT_DEF)]} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  extract_as_signoff $::env(EXTRACT_SPEF)
  puts "extract: [file size $::env(EXTRACT_SPEF)] bytes of SPEF"
}
