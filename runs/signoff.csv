name,figure,value
cal_lane,bench_latency_cycles,12
cal_lane,bench_msps,560.22
cal_lane,cell_area_um2,271534
cal_lane,core_area_um2,656377
cal_lane,die_area_um2,663258
cal_lane,excepted_endpoints,0
cal_lane,exceptions,4
cal_lane,hold_slack_ns,0.007202
cal_lane,period_ns,7.14
cal_lane,power_mw,21.3914
cal_lane,setup_slack_ns,0.424534
cal_lane,synth_cells,16075
cal_lane,timed_endpoints,10462
cal_lane,wire_length_um,1.09662e+06
