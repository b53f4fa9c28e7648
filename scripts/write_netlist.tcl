# ============================================================================
# write_netlist.tcl  gate netlist of a layout DEF
# ============================================================================

source $::env(FLOW_SETTINGS)

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill, decap and antenna cells carry no logic, so they stay out.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_OUT).part
file rename -force $::env(NETLIST_OUT).part $::env(NETLIST_OUT)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(NETLIST_DEF)"
