read_db $::env(RESULTS_DIR)/$::env(CLUSTER_STAGE).odb
if {[info exists ::env(CLUSTER_DEF)]} {
    write_def $::env(CLUSTER_BUILD)/$::env(CLUSTER_DEF)
}
if {[info exists ::env(CLUSTER_NETLIST_OUT)]} {
    # the netlist is for simulation, so cells without logic (decap, fill, taps) are left out
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(CLUSTER_BUILD)/$::env(CLUSTER_NETLIST_OUT)
}
