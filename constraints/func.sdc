# ============================================================================
# func.sdc  functional mode constraints, core clock at 128 MHz
# ============================================================================

# ============================================================================
# Core clock
# ============================================================================

set clock_period 7.8125

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
set_clock_uncertainty -hold  0.050                          [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# scan_mode = 0 selects clk at u_clock_mux, closes the reset synchronizer
# bypass and leaves the root clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]

# scan_en = 0 gives every scan flop its functional data.
set_case_analysis 0 [get_ports scan_en]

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
set_max_transition 0.4 -clock_path [get_clocks clk]

# ============================================================================
# Port budgets, from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# transmit samples and tones, west edge
set west_inputs [get_ports {tx_smp_valid tx_smp_data* tx_smp_line* tx_smp_last
                            tx_tone_valid tx_tone_data* tx_tone_line* tx_tone_index* tx_tone_kind*}]
set west_outputs [get_ports {tx_smp_ready tx_tone_ready}]
set_input_delay  {*}$core_clock -max 3.1 $west_inputs
set_input_delay  {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 3.1 $west_outputs
set_output_delay {*}$core_clock -min 0.0 $west_outputs

# received and output tones, east edge
set tone_inputs [get_ports {rx_tone_valid rx_tone_data* rx_tone_line* rx_tone_index* out_tone_ready}]
set tone_outputs [get_ports {rx_tone_ready out_tone_valid out_tone_data* out_tone_line* out_tone_index* out_tone_kind*}]
set_input_delay  {*}$core_clock -max 3.5 $tone_inputs
set_input_delay  {*}$core_clock -min 0.0 $tone_inputs
set_output_delay {*}$core_clock -max 3.5 $tone_outputs
set_output_delay {*}$core_clock -min 0.0 $tone_outputs

# decision errors, east edge
set error_inputs [get_ports {dec_err_valid dec_err_data* dec_err_line* dec_err_index*}]
set error_outputs [get_ports dec_err_ready]
set_input_delay  {*}$core_clock -max 4.2 $error_inputs
set_input_delay  {*}$core_clock -min 0.0 $error_inputs
set_output_delay {*}$core_clock -max 4.2 $error_outputs
set_output_delay {*}$core_clock -min 0.0 $error_outputs

# reset and test, north edge
set north_inputs [get_ports {rst_n scan_mode scan_en scan_in*}]
set north_outputs [get_ports scan_out*]
set_input_delay  {*}$core_clock -max 3.1 $north_inputs
set_input_delay  {*}$core_clock -min 0.0 $north_inputs
set_output_delay {*}$core_clock -max 3.1 $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

# ============================================================================
# Reset
# ============================================================================

# rst_n is asynchronous and reaches only the two flops of u_reset_sync,
# whose release is resampled there. Bound its delay to one clk period, the
# outside 3.1 ns included, and drop the hold check that an asynchronous edge
# can't meet.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
