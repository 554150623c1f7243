source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# a route that ends with overflow is kept, so that its congestion can be read
set congestion $::env(REPORTS_DIR)/congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose \
    -guide_file $::env(REPORTS_DIR)/global_route.guide \
    -congestion_report_file $congestion
if {![file exists $congestion]} {
    close [open $congestion w]
}

estimate_parasitics -global_routing
report_tns
report_wns
