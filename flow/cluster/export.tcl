read_db $::env(RESULTS_DIR)/$::env(CLUSTER_STAGE).odb
write_def $::env(CLUSTER_BUILD)/$::env(CLUSTER_DEF)
