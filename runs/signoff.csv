name,figure,value
etm_partition,bench_dequeue_latency,4
etm_partition,bench_dequeue_rate,1
etm_partition,bench_unicast_latency,5
etm_partition,cell_area_um2,5067.15
etm_partition,core_area_um2,11160.1
etm_partition,die_area_um2,11622
etm_partition,excepted_endpoints,0
etm_partition,exceptions,4
etm_partition,hold_slack_ns,0.000113
etm_partition,period_ns,1.111
etm_partition,power_mw,32.3478
etm_partition,setup_slack_ns,-0.003841
etm_partition,synth_cells,31758
etm_partition,timed_endpoints,25786
etm_partition,wire_length_um,196326
