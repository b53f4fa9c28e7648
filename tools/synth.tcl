# ============================================================================
# synth.tcl  gatesyn synthesis of ektara_ec at the slow corner
# ============================================================================

source $::env(FLOW_SETTINGS)

set rtl_files   $::env(SYNTH_RTL)
set sdc_file    $::env(SYNTH_SDC)
set sdc_dir     $::env(SYNTH_SDC_DIR)
set netlist     $::env(SYNTH_NETLIST)
set report_dir  $::env(SYNTH_REPORTS)

set_thread_count $synth_threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's Liberty goes first because it sets the units; the macros follow.
read_liberty $kit_slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
set_dont_use -quiet $dont_use_cells

# Wire loads come from the LEF, since the kit's wire load model doubles large blocks.
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

set_tie_cells -high $tie_high -low $tie_low -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that equivalence and
# the register checks of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit modules kept apart, only for the count of cells by unit
set keep_units [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
if {$keep_units ne ""} {
  set_keep_hierarchy {*}$keep_units
}

read_rtl -top $design_top {*}$rtl_files
link_design $design_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $sdc_dir $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $synth_effort

write_netlist $netlist

file mkdir $report_dir
report_cell_usage -flat > $report_dir/cells.rpt
if {$keep_units ne ""} {
  report_cell_usage > $report_dir/cells_by_module.rpt
}
report_checks -path_count 5 > $report_dir/timing.rpt
report_design_area > $report_dir/area.rpt
