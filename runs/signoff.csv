name,figure,value
mainmast_wsr,bench_bist_cycles,5126
mainmast_wsr,bench_bist_stop_latency,3
mainmast_wsr,bench_lanes,24
mainmast_wsr,bench_readout_cycles,1152
mainmast_wsr,bench_scan_cycles,1565
mainmast_wsr,cell_area_um2,11659.9
mainmast_wsr,core_area_um2,43006.7
mainmast_wsr,die_area_um2,43956
mainmast_wsr,excepted_endpoints,0
mainmast_wsr,exceptions,8
mainmast_wsr,hold_slack_ns,0.008644
mainmast_wsr,period_ns,0.6667
mainmast_wsr,power_mw,140.551
mainmast_wsr,scan_lag_rate,36024
mainmast_wsr,setup_slack_ns,0.029614
mainmast_wsr,synth_cells,65814
mainmast_wsr,timed_endpoints,76270
mainmast_wsr,wire_length_um,772314
