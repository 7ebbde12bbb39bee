name,figure,value
mainmast_wsr,bench_bist_cycles,5126
mainmast_wsr,bench_bist_stop_latency,3
mainmast_wsr,bench_lanes,24
mainmast_wsr,bench_readout_cycles,1152
mainmast_wsr,bench_scan_cycles,1565
mainmast_wsr,cell_area_um2,11795.4
mainmast_wsr,core_area_um2,43006.7
mainmast_wsr,die_area_um2,43956
mainmast_wsr,excepted_endpoints,0
mainmast_wsr,exceptions,7
mainmast_wsr,hold_slack_ns,0.006395
mainmast_wsr,period_ns,0.6667
mainmast_wsr,power_mw,140.997
mainmast_wsr,scan_lag_rate,36024
mainmast_wsr,setup_slack_ns,0.026786
mainmast_wsr,synth_cells,65768
mainmast_wsr,timed_endpoints,87578
mainmast_wsr,wire_length_um,776333
mainmast_wsr_1g6,bench_bist_cycles,5126
mainmast_wsr_1g6,bench_bist_stop_latency,3
mainmast_wsr_1g6,bench_lanes,24
mainmast_wsr_1g6,bench_readout_cycles,1152
mainmast_wsr_1g6,bench_scan_cycles,1565
mainmast_wsr_1g6,cell_area_um2,11888.4
mainmast_wsr_1g6,core_area_um2,43006.7
mainmast_wsr_1g6,die_area_um2,43956
mainmast_wsr_1g6,excepted_endpoints,0
mainmast_wsr_1g6,exceptions,7
mainmast_wsr_1g6,hold_slack_ns,0.008793
mainmast_wsr_1g6,logic_power_mw,12.8922
mainmast_wsr_1g6,period_ns,0.625
mainmast_wsr_1g6,power_mw,147.532
mainmast_wsr_1g6,scan_lag_rate,36024
mainmast_wsr_1g6,setup_slack_ns,0.019396
mainmast_wsr_1g6,synth_cells,65145
mainmast_wsr_1g6,timed_endpoints,87752
mainmast_wsr_1g6,wire_length_um,787970
mainmast_wsr_metal1,bench_bist_cycles,5126
mainmast_wsr_metal1,bench_bist_stop_latency,3
mainmast_wsr_metal1,bench_lanes,24
mainmast_wsr_metal1,bench_readout_cycles,1152
mainmast_wsr_metal1,bench_scan_cycles,1565
mainmast_wsr_metal1,cell_area_um2,11795.4
mainmast_wsr_metal1,core_area_um2,43006.7
mainmast_wsr_metal1,die_area_um2,43956
mainmast_wsr_metal1,excepted_endpoints,0
mainmast_wsr_metal1,exceptions,7
mainmast_wsr_metal1,hold_slack_ns,0.006199
mainmast_wsr_metal1,period_ns,0.6667
mainmast_wsr_metal1,power_mw,140.997
mainmast_wsr_metal1,scan_lag_rate,36024
mainmast_wsr_metal1,setup_slack_ns,0.026784
mainmast_wsr_metal1,synth_cells,66244
mainmast_wsr_metal1,timed_endpoints,87578
mainmast_wsr_metal1,wire_length_um,776539
mainmast_wsr_square,bench_bist_cycles,5126
mainmast_wsr_square,bench_bist_stop_latency,3
mainmast_wsr_square,bench_lanes,24
mainmast_wsr_square,bench_readout_cycles,1152
mainmast_wsr_square,bench_scan_cycles,1565
mainmast_wsr_square,cell_area_um2,11738.8
mainmast_wsr_square,core_area_um2,43009.3
mainmast_wsr_square,die_area_um2,43909.9
mainmast_wsr_square,excepted_endpoints,0
mainmast_wsr_square,exceptions,7
mainmast_wsr_square,hold_slack_ns,0.007641
mainmast_wsr_square,logic_power_mw,12.1692
mainmast_wsr_square,period_ns,0.6667
mainmast_wsr_square,power_mw,138.169
mainmast_wsr_square,scan_lag_rate,36024
mainmast_wsr_square,setup_slack_ns,0.026272
mainmast_wsr_square,synth_cells,63047
mainmast_wsr_square,timed_endpoints,87764
mainmast_wsr_square,wire_length_um,866725
