# ============================================================================
# macro_derate.sdc  deliberate bad input, macros derated less
# ============================================================================

# Deliberate bad input for check_sdc.py: the global set-up is right, but a
# later derate gives the memory macros only 5% late, and the clock-path
# transition is loosened to 0.6 ns.

create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty 0.234375 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.09 -cell_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -late  1.05 -cell_delay [get_lib_cells {*/RM_IHPSG13_1P_512x64_c2_bm_bist */RM_IHPSG13_2P_512x32_c2_bm_bist}]

set_max_transition 0.8             [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
set_max_transition 0.6 -clock_path [get_clocks clk]
