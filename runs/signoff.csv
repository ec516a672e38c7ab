name,figure,value
steq_node,bench_cycles,51924
steq_node,bench_err_latency_cycles,2
steq_node,bench_full_rate_from_ns,23886.3
steq_node,bench_full_rate_to_ns,35449.4
steq_node,bench_msps_per_antenna,16.6
steq_node,bench_psum_latency_cycles,3
steq_node,cell_area_um2,3630.84
steq_node,core_area_um2,122822
steq_node,die_area_um2,124341
steq_node,excepted_endpoints,872
steq_node,exceptions,13
steq_node,hold_slack_ns,0.010027
steq_node,max_delays_ns,10.941
steq_node,period_ns,0.941
steq_node,power_mw,185.488
steq_node,setup_slack_ns,0.010152
steq_node,synth_cells,17797
steq_node,timed_endpoints,26813
steq_node,wire_length_um,314823
steq_part,bench_cycles,51924
steq_part,bench_err_latency_cycles,2
steq_part,bench_full_rate_from_ns,23886.3
steq_part,bench_full_rate_to_ns,35449.4
steq_part,bench_msps_per_antenna,16.6
steq_part,bench_psum_latency_cycles,3
steq_part,cell_area_um2,7617.88
steq_part,core_area_um2,22274.4
steq_part,die_area_um2,22925.2
steq_part,excepted_endpoints,0
steq_part,exceptions,3
steq_part,hold_slack_ns,0.009809
steq_part,period_ns,0.941
steq_part,power_mw,41.9817
steq_part,setup_slack_ns,0.004024
steq_part,synth_cells,49695
steq_part,timed_endpoints,43683
steq_part,wire_length_um,249444
