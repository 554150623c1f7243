source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} >> $report
