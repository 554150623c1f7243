name,figure,value
mre_cluster,bench_copies_per_cycle,6.67
mre_cluster,cell_area_um2,2190.43
mre_cluster,core_area_um2,93264.6
mre_cluster,die_area_um2,94669.9
mre_cluster,excepted_endpoints,622
mre_cluster,exceptions,17
mre_cluster,hold_slack_ns,0.009391
mre_cluster,max_delays_ns,1
mre_cluster,period_ns,1
mre_cluster,power_mw,294.746
mre_cluster,setup_slack_ns,0.044552
mre_cluster,synth_cells,7814
mre_cluster,timed_endpoints,12055
mre_cluster,wire_length_um,273736
mre_partition,bench_copies_per_cycle,6.67
mre_partition,cell_area_um2,2638.24
mre_partition,core_area_um2,7331.17
mre_partition,die_area_um2,8990.61
mre_partition,excepted_endpoints,0
mre_partition,exceptions,4
mre_partition,hold_slack_ns,0.007993
mre_partition,period_ns,1
mre_partition,power_mw,36.4734
mre_partition,setup_slack_ns,0.094087
mre_partition,synth_cells,12130
mre_partition,timed_endpoints,18650
mre_partition,wire_length_um,105141
