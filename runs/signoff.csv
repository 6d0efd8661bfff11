name,figure,value
accordion_cal,bench_latency_cycles,12
accordion_cal,bench_msps,560.22
accordion_cal,cell_area_um2,532445
accordion_cal,core_area_um2,3.89121e+06
accordion_cal,die_area_um2,3.96047e+06
accordion_cal,excepted_endpoints,3404
accordion_cal,exceptions,12
accordion_cal,hold_slack_ns,0.041058
accordion_cal,max_delays_ns,27.14
accordion_cal,period_ns,7.14
accordion_cal,power_mw,142.658
accordion_cal,setup_slack_ns,-0.753968
accordion_cal,synth_cells,25821
accordion_cal,timed_endpoints,32688
accordion_cal,wire_length_um,2.41154e+06
cal_lane,bench_latency_cycles,12
cal_lane,bench_msps,560.22
cal_lane,cell_area_um2,271463
cal_lane,core_area_um2,656377
cal_lane,die_area_um2,663258
cal_lane,excepted_endpoints,0
cal_lane,exceptions,4
cal_lane,hold_slack_ns,0.094876
cal_lane,period_ns,7.14
cal_lane,power_mw,21.2718
cal_lane,setup_slack_ns,0.227732
cal_lane,synth_cells,15973
cal_lane,timed_endpoints,10464
cal_lane,wire_length_um,1.11088e+06
