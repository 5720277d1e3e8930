name,figure,value
etm_partition,bench_dequeue_latency,4
etm_partition,bench_dequeue_rate,1
etm_partition,bench_unicast_latency,5
etm_partition,cell_area_um2,5140.51
etm_partition,core_area_um2,11160.1
etm_partition,die_area_um2,11622
etm_partition,excepted_endpoints,0
etm_partition,exceptions,4
etm_partition,hold_slack_ns,0.006647
etm_partition,period_ns,1.111
etm_partition,power_mw,13.8921
etm_partition,setup_slack_ns,0.018155
etm_partition,synth_cells,31738
etm_partition,timed_endpoints,25850
etm_partition,wire_length_um,196859
etm_top,bench_dequeue_latency,4
etm_top,bench_dequeue_rate,1
etm_top,bench_unicast_latency,5
etm_top,cell_area_um2,5778.81
etm_top,core_area_um2,82626.6
etm_top,die_area_um2,84068.3
etm_top,excepted_endpoints,76
etm_top,exceptions,12
etm_top,hold_slack_ns,0.006878
etm_top,max_delays_ns,1.111
etm_top,period_ns,1.111
etm_top,power_mw,76.834
etm_top,setup_slack_ns,0.011251
etm_top,synth_cells,27704
etm_top,timed_endpoints,29631
etm_top,wire_length_um,391940
