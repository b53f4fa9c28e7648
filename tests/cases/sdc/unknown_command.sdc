# ============================================================================
# unknown_command.sdc  deliberate bad input, unreadable command
# ============================================================================

# Deliberate bad input for check_sdc.py: a correct set-up followed by a
# command that no timer knows, which must fail the check and not be skipped.

create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.234375 [get_clocks clk]
set_clock_uncertainty -hold  0.050    [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.09 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 0.8             [current_design]
set_max_transition 0.4 -clock_path [get_clocks clk]

set_long_life_margin 1.09
