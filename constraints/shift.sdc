# ============================================================================
# shift.sdc  scan shift mode constraints, scan clock at 50 MHz
# ============================================================================

# ============================================================================
# Scan shift clock
# ============================================================================

set clock_period 20.0

create_clock -name scan_clk -period $clock_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050                          [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# scan_mode = 1 selects scan_clk at u_clock_mux, bypasses the reset
# synchronizer, opens the root clock gates and holds the memories off.
set_case_analysis 1 [get_ports scan_mode]

# scan_en = 1 gives every scan flop its chain input.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Long-life set-up
# ============================================================================

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates, every cell and macro
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.09 -cell_delay
set_timing_derate -late  1.05 -net_delay

# transitions
set_max_transition 0.8             [current_design]
set_max_transition 0.4 -clock_path [get_clocks scan_clk]

# ============================================================================
# Port budgets, from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# every port against the scan shift clock
set clocked_inputs [get_ports {tx_smp_valid tx_smp_data* tx_smp_line* tx_smp_last
                               tx_tone_valid tx_tone_data* tx_tone_line* tx_tone_index* tx_tone_kind*
                               rx_tone_valid rx_tone_data* rx_tone_line* rx_tone_index* out_tone_ready
                               dec_err_valid dec_err_data* dec_err_line* dec_err_index*
                               rst_n scan_mode scan_en scan_in*}]
set clocked_outputs [get_ports {tx_smp_ready tx_tone_ready rx_tone_ready dec_err_ready
                                out_tone_valid out_tone_data* out_tone_line* out_tone_index* out_tone_kind*
                                scan_out*}]
set_input_delay  {*}$shift_clock -max 5.0 $clocked_inputs
set_input_delay  {*}$shift_clock -min 0.0 $clocked_inputs
set_output_delay {*}$shift_clock -max 5.0 $clocked_outputs
set_output_delay {*}$shift_clock -min 0.0 $clocked_outputs

# ============================================================================
# Reset
# ============================================================================

# With the synchronizer bypassed, rst_n reaches the reset pin of every flop.
# It is held released while the chains shift and only changes with the
# shift clock stopped, so bound its delay to one scan_clk period, the outside
# 5.0 ns included, and drop the hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
