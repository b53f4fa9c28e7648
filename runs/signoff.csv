name,figure,value
ektara_ec,bench_idle_end_ns,739531
ektara_ec,bench_idle_start_ns,708283
ektara_ec,bench_load_end_ns,707752
ektara_ec,bench_load_start_ns,241531
ektara_ec,bench_rx_latency_cycles,7
ektara_ec,bench_symbol_cycles,29840
ektara_ec,cell_area_um2,2.90298e+06
ektara_ec,core_area_um2,8.0044e+06
ektara_ec,die_area_um2,8.29586e+06
ektara_ec,excepted_endpoints,1894
ektara_ec,exceptions,8
ektara_ec,hold_slack_ns,0.079034
ektara_ec,max_delays_ns,27.8125
ektara_ec,period_ns,7.8125
ektara_ec,power_mw,165.54
ektara_ec,setup_slack_ns,0.082859
ektara_ec,synth_cells,162029
ektara_ec,timed_endpoints,91089
ektara_ec,wire_length_um,9.59901e+06
