# ============================================================================
# eqcheck_unit.tcl  gatesyn synthesis of one unit for eqcheck
# ============================================================================

source $::env(FLOW_SETTINGS)

set unit_top   $::env(UNIT_TOP)
set unit_rtl   $::env(UNIT_RTL)
set parameters [lmap setting $::env(UNIT_PARAMETERS) {list -parameter $setting}]

set_thread_count $synth_threads

read_liberty $kit_slow_lib
set_dont_use -quiet $dont_use_cells

# Registers keep their names and polarity, so that eqcheck pairs them one
# to one with the reference.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $unit_top {*}[concat {*}$parameters] {*}$unit_rtl
link_design $unit_top

synthesize -stages $::env(UNIT_STAGES)
write_netlist $::env(UNIT_NETLIST)
