name,figure,value
cowslip_tr,bench_io_latency_cycles,7
cowslip_tr,bench_loop_latency_cycles,20
cowslip_tr,bench_samples_per_cycle,3.9992
cowslip_tr,cell_area_um2,8452.67
cowslip_tr,core_area_um2,17253.4
cowslip_tr,die_area_um2,18065.2
cowslip_tr,excepted_endpoints,2272
cowslip_tr,exceptions,20
cowslip_tr,hold_slack_ns,0.007938
cowslip_tr,max_delays_ns,5.94118
cowslip_tr,period_ns,0.941176
cowslip_tr,power_mw,71.0231
cowslip_tr,setup_slack_ns,0.033044
cowslip_tr,synth_cells,62376
cowslip_tr,timed_endpoints,20342
cowslip_tr,wire_length_um,214438
cowslip_tr_1200,bench_io_latency_cycles,7
cowslip_tr_1200,bench_loop_latency_cycles,20
cowslip_tr_1200,bench_samples_per_cycle,3.9992
cowslip_tr_1200,cell_area_um2,8941.56
cowslip_tr_1200,core_area_um2,17253.4
cowslip_tr_1200,die_area_um2,18065.2
cowslip_tr_1200,excepted_endpoints,2296
cowslip_tr_1200,exceptions,20
cowslip_tr_1200,hold_slack_ns,0.006189
cowslip_tr_1200,max_delays_ns,6.77451
cowslip_tr_1200,period_ns,0.833333
cowslip_tr_1200,power_mw,80.4217
cowslip_tr_1200,setup_slack_ns,0.022163
cowslip_tr_1200,synth_cells,62420
cowslip_tr_1200,timed_endpoints,20390
cowslip_tr_1200,wire_length_um,220122
cowslip_tr_1200_lp,bench_io_latency_cycles,7
cowslip_tr_1200_lp,bench_loop_latency_cycles,20
cowslip_tr_1200_lp,bench_samples_per_cycle,3.9992
cowslip_tr_1200_lp,cell_area_um2,8942.22
cowslip_tr_1200_lp,core_area_um2,17253.4
cowslip_tr_1200_lp,die_area_um2,18065.2
cowslip_tr_1200_lp,excepted_endpoints,2364
cowslip_tr_1200_lp,exceptions,20
cowslip_tr_1200_lp,hold_slack_ns,0.008667
cowslip_tr_1200_lp,max_delays_ns,6.77451
cowslip_tr_1200_lp,period_ns,0.833333
cowslip_tr_1200_lp,power_mw,61.1619
cowslip_tr_1200_lp,setup_slack_ns,0.020198
cowslip_tr_1200_lp,synth_cells,62760
cowslip_tr_1200_lp,timed_endpoints,20568
cowslip_tr_1200_lp,wire_length_um,221360
cowslip_tr_eco1,bench_io_latency_cycles,7
cowslip_tr_eco1,bench_loop_latency_cycles,20
cowslip_tr_eco1,bench_samples_per_cycle,3.9992
cowslip_tr_eco1,cell_area_um2,8463.24
cowslip_tr_eco1,core_area_um2,17253.4
cowslip_tr_eco1,die_area_um2,18065.2
cowslip_tr_eco1,excepted_endpoints,2296
cowslip_tr_eco1,exceptions,20
cowslip_tr_eco1,hold_slack_ns,0.007938
cowslip_tr_eco1,max_delays_ns,5.94118
cowslip_tr_eco1,period_ns,0.941176
cowslip_tr_eco1,power_mw,71.3635
cowslip_tr_eco1,setup_slack_ns,0.033219
cowslip_tr_eco1,synth_cells,62420
cowslip_tr_eco1,timed_endpoints,20390
cowslip_tr_eco1,wire_length_um,214904
