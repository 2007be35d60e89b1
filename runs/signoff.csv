name,figure,value
cfec,bench_out_gbps,100.347
cfec,cell_area_um2,20625.5
cfec,core_area_um2,58453.3
cfec,die_area_um2,61085.6
cfec,excepted_endpoints,168
cfec,exceptions,8
cfec,hold_slack_ns,0.002011
cfec,max_delays_ns,0.8
cfec,period_ns,1
cfec,power_mw,125.093
cfec,setup_slack_ns,0.017472
cfec,synth_cells,135313
cfec,timed_endpoints,66116
cfec,wire_length_um,1.06104e+06
