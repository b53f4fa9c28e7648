# Ektara-EC, long-life grade on IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 230000                     # ceiling: twice the planned 115,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_slew_ns = 0.8                  # data nets; clock nets 0.4 ns, set in the SDC

# Core clock, functional mode: 128 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

# Scan shift clock, shift mode: 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Functional port budgets, by interface
[[timing.port]]
name = ["dec_err_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rx_tone_*", "out_tone_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["tx_smp_*", "tx_tone_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Shift mode: every port against the scan shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: eight lines in one 32,000-cycle symbol period
[[goal]]
figure = "bench_symbol_cycles"
max = 32000

# Latency: received tone to cancelled tone
[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

# Outline: 3:2 at 62% starting utilization, whole outline within 7 mm2 (from RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 7000000
