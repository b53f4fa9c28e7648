# ============================================================================
# finish.tcl  fill, final checks and the netlist of the routed layout
# ============================================================================

source [file dirname [info script]]/post_place.tcl

read_kit_corners
read_stage $::env(FLOW_IN)
set output $::env(FLOW_OUT)
file mkdir $output
set block [ord::get_db_block]

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
puts "finish: antenna check on the detailed routes"
check_antennas -report_file $output/antenna.rpt
check_routes $output/drc_final.rpt

# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "finish: unrouted net [$net getName]"
    }
  }
}
puts "finish: unrouted nets $unrouted"
report_design_area

write_verilog $output/$::design_top.v
write_stage $output
