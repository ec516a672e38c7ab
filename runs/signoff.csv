name,figure,value
steq_part,bench_cycles,51924
steq_part,bench_err_latency_cycles,2
steq_part,bench_msps_per_antenna,16.6
steq_part,bench_psum_latency_cycles,3
steq_part,cell_area_um2,7363.77
steq_part,core_area_um2,22251.8
steq_part,die_area_um2,22902.3
steq_part,excepted_endpoints,0
steq_part,exceptions,3
steq_part,hold_slack_ns,0.009256
steq_part,period_ns,0.941
steq_part,power_mw,50.1758
steq_part,setup_slack_ns,0.002558
steq_part,synth_cells,49092
steq_part,timed_endpoints,42465
steq_part,wire_length_um,247059
