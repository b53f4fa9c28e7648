name,figure,value
ektara_ec,bench_idle_end_ns,1.16891e+06
ektara_ec,bench_idle_start_ns,936862
ektara_ec,bench_load_end_ns,704564
ektara_ec,bench_load_start_ns,240469
ektara_ec,bench_quiet_end_ns,1.20044e+06
ektara_ec,bench_quiet_start_ns,1.16919e+06
ektara_ec,bench_rx_latency_cycles,7
ektara_ec,bench_symbol_cycles,29704
ektara_ec,cell_area_um2,2.12245e+06
ektara_ec,core_area_um2,6.68132e+06
ektara_ec,die_area_um2,6.94786e+06
ektara_ec,excepted_endpoints,1896
ektara_ec,exceptions,8
ektara_ec,hold_slack_ns,0.075945
ektara_ec,max_delays_ns,27.8125
ektara_ec,period_ns,7.8125
ektara_ec,power_mw,74.9701
ektara_ec,setup_slack_ns,0.111588
ektara_ec,synth_cells,118867
ektara_ec,timed_endpoints,60834
ektara_ec,wire_length_um,7.76203e+06
ektara_ec_rev1,bench_idle_end_ns,1.16891e+06
ektara_ec_rev1,bench_idle_start_ns,936862
ektara_ec_rev1,bench_load_end_ns,704564
ektara_ec_rev1,bench_load_start_ns,240469
ektara_ec_rev1,bench_quiet_end_ns,1.20044e+06
ektara_ec_rev1,bench_quiet_start_ns,1.16919e+06
ektara_ec_rev1,bench_rx_latency_cycles,7
ektara_ec_rev1,bench_symbol_cycles,29704
ektara_ec_rev1,cell_area_um2,2.11945e+06
ektara_ec_rev1,core_area_um2,6.68132e+06
ektara_ec_rev1,die_area_um2,6.94786e+06
ektara_ec_rev1,excepted_endpoints,1878
ektara_ec_rev1,exceptions,8
ektara_ec_rev1,hold_slack_ns,0.081328
ektara_ec_rev1,max_delays_ns,27.8125
ektara_ec_rev1,period_ns,7.8125
ektara_ec_rev1,power_mw,76.2069
ektara_ec_rev1,setup_slack_ns,0.083258
ektara_ec_rev1,synth_cells,118675
ektara_ec_rev1,timed_endpoints,60780
ektara_ec_rev1,wire_length_um,8.21847e+06
