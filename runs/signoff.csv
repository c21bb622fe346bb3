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
lane_eco,bench_capture_gbps,17.067
lane_eco,bench_phase_latency_cycles,7
lane_eco,cell_area_um2,204044
lane_eco,core_area_um2,534363
lane_eco,die_area_um2,546933
lane_eco,excepted_endpoints,6452
lane_eco,exceptions,4
lane_eco,hold_slack_ns,0.050317
lane_eco,max_delays_ns,7.5
lane_eco,period_ns,7.5
lane_eco,power_mw,36.6397
lane_eco,setup_slack_ns,0.016218
lane_eco,synth_cells,7094
lane_eco,timed_endpoints,15108
lane_eco,wire_length_um,629081
lane_metal,bench_capture_gbps,17.067
lane_metal,bench_phase_latency_cycles,7
lane_metal,cell_area_um2,207500
lane_metal,core_area_um2,534363
lane_metal,die_area_um2,546933
lane_metal,excepted_endpoints,6452
lane_metal,exceptions,4
lane_metal,hold_slack_ns,0.05069
lane_metal,max_delays_ns,7.5
lane_metal,period_ns,7.5
lane_metal,power_mw,36.6619
lane_metal,setup_slack_ns,0.016437
lane_metal,synth_cells,7107
lane_metal,timed_endpoints,15108
lane_metal,wire_length_um,642252
lane_spares,bench_capture_gbps,17.067
lane_spares,bench_phase_latency_cycles,7
lane_spares,cell_area_um2,207500
lane_spares,core_area_um2,534363
lane_spares,die_area_um2,546933
lane_spares,excepted_endpoints,6452
lane_spares,exceptions,4
lane_spares,hold_slack_ns,0.049526
lane_spares,max_delays_ns,7.5
lane_spares,period_ns,7.5
lane_spares,power_mw,36.6464
lane_spares,setup_slack_ns,0.016212
lane_spares,synth_cells,7094
lane_spares,timed_endpoints,15108
lane_spares,wire_length_um,631969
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
scu_answer,bench_capture_gbps,17.067
scu_answer,bench_phase_latency_cycles,7
scu_answer,cell_area_um2,140912
scu_answer,core_area_um2,2.89569e+06
scu_answer,die_area_um2,2.93476e+06
scu_answer,excepted_endpoints,3582
scu_answer,exceptions,12
scu_answer,hold_slack_ns,0.054874
scu_answer,max_delays_ns,7.5
scu_answer,period_ns,7.5
scu_answer,power_mw,157.752
scu_answer,setup_slack_ns,0.094488
scu_answer,synth_cells,4664
scu_answer,timed_endpoints,10890
scu_answer,wire_length_um,731242
scu_eco,bench_capture_gbps,17.067
scu_eco,bench_phase_latency_cycles,7
scu_eco,cell_area_um2,134921
scu_eco,core_area_um2,2.89569e+06
scu_eco,die_area_um2,2.93476e+06
scu_eco,excepted_endpoints,3710
scu_eco,exceptions,12
scu_eco,hold_slack_ns,0.054308
scu_eco,max_delays_ns,7.5
scu_eco,period_ns,7.5
scu_eco,power_mw,157.657
scu_eco,setup_slack_ns,0.090743
scu_eco,synth_cells,4678
scu_eco,timed_endpoints,10977
scu_eco,wire_length_um,723960
scu_metal,bench_capture_gbps,17.067
scu_metal,bench_phase_latency_cycles,7
scu_metal,cell_area_um2,140912
scu_metal,core_area_um2,2.89569e+06
scu_metal,die_area_um2,2.93476e+06
scu_metal,excepted_endpoints,3714
scu_metal,exceptions,12
scu_metal,hold_slack_ns,0.054779
scu_metal,max_delays_ns,7.5
scu_metal,period_ns,7.5
scu_metal,power_mw,157.757
scu_metal,setup_slack_ns,0.095407
scu_metal,synth_cells,4700
scu_metal,timed_endpoints,10986
scu_metal,wire_length_um,729891
scu_spares,bench_capture_gbps,17.067
scu_spares,bench_phase_latency_cycles,7
scu_spares,cell_area_um2,140912
scu_spares,core_area_um2,2.89569e+06
scu_spares,die_area_um2,2.93476e+06
scu_spares,excepted_endpoints,3710
scu_spares,exceptions,12
scu_spares,hold_slack_ns,0.05345
scu_spares,max_delays_ns,7.5
scu_spares,period_ns,7.5
scu_spares,power_mw,157.685
scu_spares,setup_slack_ns,0.087325
scu_spares,synth_cells,4678
scu_spares,timed_endpoints,10977
scu_spares,wire_length_um,727816
