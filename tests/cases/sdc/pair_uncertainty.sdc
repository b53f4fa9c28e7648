# ============================================================================
# pair_uncertainty.sdc  deliberate bad input, lower clock-pair uncertainty
# ============================================================================

# Deliberate bad input for check_sdc.py: the clock's own uncertainty is
# right, but a clock-pair setting lowers setup to 0.1 ns, which a timer
# uses in its place.

create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.234375 [get_clocks clk]
set_clock_uncertainty -hold  0.050    [get_clocks clk]
set_clock_uncertainty -setup 0.1 -from [get_clocks clk] -to [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.09 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 0.8             [current_design]
set_max_transition 0.4 -clock_path [get_clocks clk]
