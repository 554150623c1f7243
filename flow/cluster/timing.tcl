source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLUSTER_STAGE)
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$stage.timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# worst setup slack by interface
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == mre_partition" *]]
set groups [dict create \
    "release valid" [list -to [get_ports rel_valid*]] \
    "release ready" [list -from [get_ports rel_ready*]] \
    "descriptor" [list -through [get_ports desc_*]] \
    "into partitions" [list -to $partition_pins] \
    "out of partitions" [list -from $partition_pins -to [all_registers -data_pins]] \
    "top registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set handle [open $report a]
puts $handle [format "%-20s %10s" interface "slack (ps)"]
dict for {name selection} $groups {
    set path [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    puts $handle [format "%-20s %10s" $name $slack]
}
close $handle

report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} >> $report
