read_db $::env(RESULTS_DIR)/$::env(CLUSTER_STAGE).odb
if {[info exists ::env(CLUSTER_DEF)]} {
    write_def $::env(CLUSTER_BUILD)/$::env(CLUSTER_DEF)
}
if {[info exists ::env(CLUSTER_NETLIST_OUT)]} {
    write_verilog $::env(CLUSTER_BUILD)/$::env(CLUSTER_NETLIST_OUT)
}
