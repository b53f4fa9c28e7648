# ============================================================================
# low_uncertainty.sdc  deliberate bad input, uncertainty below set-up
# ============================================================================

# Deliberate bad input for check_sdc.py: 2% setup and 30 ps hold
# uncertainty, both under the long-life set-up.

create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.03 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.09 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 0.8             [current_design]
set_max_transition 0.4 -clock_path [get_clocks scan_clk]
