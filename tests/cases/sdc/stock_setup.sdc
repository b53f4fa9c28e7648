# ============================================================================
# stock_setup.sdc  deliberate bad input, stock derates
# ============================================================================

# Deliberate bad input for check_sdc.py: the stock 5% derates on cells and
# no clock-path transition, which the long-life set-up must reject.

create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.234375 [get_clocks clk]
set_clock_uncertainty -hold  0.050    [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_transition 0.8 [current_design]
