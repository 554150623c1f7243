name,figure,value
mre_cluster,bench_copies_per_cycle,6.67
mre_cluster,cell_area_um2,2089.75
mre_cluster,core_area_um2,93738
mre_cluster,die_area_um2,95128.8
mre_cluster,excepted_endpoints,626
mre_cluster,exceptions,17
mre_cluster,hold_slack_ns,0.009673
mre_cluster,max_delays_ns,1
mre_cluster,period_ns,1
mre_cluster,power_mw,295.671
mre_cluster,setup_slack_ns,0.064056
mre_cluster,synth_cells,7815
mre_cluster,timed_endpoints,12065
mre_cluster,wire_length_um,283120
mre_cluster_eco,bench_copies_per_cycle,6.67
mre_cluster_eco,cell_area_um2,2094.59
mre_cluster_eco,core_area_um2,93738
mre_cluster_eco,die_area_um2,95128.8
mre_cluster_eco,excepted_endpoints,626
mre_cluster_eco,exceptions,17
mre_cluster_eco,hold_slack_ns,0.012538
mre_cluster_eco,max_delays_ns,1
mre_cluster_eco,period_ns,1
mre_cluster_eco,power_mw,295.788
mre_cluster_eco,setup_slack_ns,0.044141
mre_cluster_eco,synth_cells,7815
mre_cluster_eco,timed_endpoints,12065
mre_cluster_eco,wire_length_um,283230
mre_partition,bench_copies_per_cycle,6.67
mre_partition,cell_area_um2,2670.72
mre_partition,core_area_um2,8078.95
mre_partition,die_area_um2,8952.35
mre_partition,excepted_endpoints,0
mre_partition,exceptions,4
mre_partition,hold_slack_ns,0.002225
mre_partition,period_ns,1
mre_partition,power_mw,36.6001
mre_partition,setup_slack_ns,0.030849
mre_partition,synth_cells,11481
mre_partition,timed_endpoints,18650
mre_partition,wire_length_um,101496
mre_partition_eco,bench_copies_per_cycle,6.67
mre_partition_eco,cell_area_um2,2671.3
mre_partition_eco,core_area_um2,8078.95
mre_partition_eco,die_area_um2,8952.35
mre_partition_eco,excepted_endpoints,0
mre_partition_eco,exceptions,4
mre_partition_eco,hold_slack_ns,0.005059
mre_partition_eco,period_ns,1
mre_partition_eco,power_mw,36.6104
mre_partition_eco,setup_slack_ns,0.012056
mre_partition_eco,synth_cells,11481
mre_partition_eco,timed_endpoints,18650
mre_partition_eco,wire_length_um,101501
