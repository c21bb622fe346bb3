name,figure,value
lane,bench_capture_gbps,17.067
lane,bench_phase_latency_cycles,7
lane,cell_area_um2,203126
lane,core_area_um2,534363
lane,die_area_um2,546933
lane,excepted_endpoints,6420
lane,exceptions,4
lane,hold_slack_ns,0.051009
lane,max_delays_ns,7.5
lane,period_ns,7.5
lane,power_mw,36.5553
lane,setup_slack_ns,0.01255
lane,synth_cells,7057
lane,timed_endpoints,15036
lane,wire_length_um,615436
scu,bench_capture_gbps,17.067
scu,bench_phase_latency_cycles,7
scu,cell_area_um2,134823
scu,core_area_um2,2.89569e+06
scu,die_area_um2,2.93476e+06
scu,excepted_endpoints,3710
scu,exceptions,12
scu,hold_slack_ns,0.053715
scu,max_delays_ns,7.5
scu,period_ns,7.5
scu,power_mw,157.316
scu,setup_slack_ns,0.090788
scu,synth_cells,4724
scu,timed_endpoints,10977
scu,wire_length_um,722931
