name,figure,value
cfec,bench_out_gbps,100.347
cfec,cell_area_um2,21081.5
cfec,core_area_um2,63519.7
cfec,die_area_um2,66262.9
cfec,excepted_endpoints,168
cfec,exceptions,8
cfec,hold_slack_ns,-0.019021
cfec,max_delays_ns,0.8
cfec,period_ns,1
cfec,power_mw,126.445
cfec,setup_slack_ns,-0.031288
cfec,synth_cells,135290
cfec,timed_endpoints,63622
cfec,wire_length_um,1.0799e+06
