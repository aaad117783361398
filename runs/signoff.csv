name,figure,value
sbr_layer,bench_burst_end_ns,33128.9
sbr_layer,bench_burst_readout_rate_min,0.9815
sbr_layer,bench_burst_start_ns,23010.4
sbr_layer,bench_cycles,37093
sbr_layer,bench_ingress_rate_peak,0.9386
sbr_layer,bench_ingress_rate_sustained,0.8848
sbr_layer,bench_mbist_cycles,5515
sbr_layer,bench_readout_rate_interleaved,0.9642
sbr_layer,bench_readout_rate_min,0.9642
sbr_layer,bench_readout_rate_packets50,0.9642
sbr_layer,bench_readout_rate_skip68,0.9711
sbr_layer,bench_readout_rate_whole,0.9679
sbr_layer,bench_single_layer_ingress_rate,1
sbr_layer,cell_area_um2,5061.34
sbr_layer,core_area_um2,30346.9
sbr_layer,die_area_um2,31110.7
sbr_layer,excepted_endpoints,20
sbr_layer,exceptions,8
sbr_layer,hold_slack_ns,0.008286
sbr_layer,max_delays_ns,0.941
sbr_layer,period_ns,0.941
sbr_layer,power_mw,54.2442
sbr_layer,setup_slack_ns,0.07597
sbr_layer,synth_cells,24469
sbr_layer,timed_endpoints,70759
sbr_layer,wire_length_um,318973
sbr_top,bench_burst_end_ns,33128.9
sbr_top,bench_burst_readout_rate_min,0.9815
sbr_top,bench_burst_start_ns,23010.4
sbr_top,bench_cycles,37093
sbr_top,bench_ingress_rate_peak,0.9386
sbr_top,bench_ingress_rate_sustained,0.8848
sbr_top,bench_mbist_cycles,5515
sbr_top,bench_readout_rate_interleaved,0.9642
sbr_top,bench_readout_rate_min,0.9642
sbr_top,bench_readout_rate_packets50,0.9642
sbr_top,bench_readout_rate_skip68,0.9711
sbr_top,bench_readout_rate_whole,0.9679
sbr_top,bench_single_layer_ingress_rate,1
sbr_top,cell_area_um2,5928.2
sbr_top,core_area_um2,229604
sbr_top,die_area_um2,232112
sbr_top,excepted_endpoints,316
sbr_top,exceptions,23
sbr_top,hold_slack_ns,0.006
sbr_top,max_delays_ns,22.823
sbr_top,period_ns,0.941
sbr_top,power_mw,262.16
sbr_top,setup_slack_ns,0.032875
sbr_top,synth_cells,22517
sbr_top,timed_endpoints,73626
sbr_top,wire_length_um,1.00161e+06
