# ============================================================================
# extract.tcl  parasitics of a routed DEF, as sign-off extracts them
# ============================================================================
# Run in OpenROAD: the layout tool's own extraction read long clock wires up
# to 0.3 ns faster than sign-off's on the same routes, so timing after routing
# is judged on this one. EXTRACT_DEF in, EXTRACT_SPEF out.

source [file dirname [info script]]/common.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_extraction_cuts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
puts "extract: [file size $::env(EXTRACT_SPEF)] bytes of SPEF"
