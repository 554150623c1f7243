proc level_of {name} {
    foreach instance $::partition_names {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

set partition_names [lmap instance [get_cells -filter "ref_name == $partition_module" *] { get_full_name $instance }]
set boundary [get_pins -of_objects [get_cells -filter "ref_name == $partition_module" *]]

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} { error "no constrained $check path" }
    puts [format "slack %s %s %s %.3f %.3f" $mode $corner $check $worst [total_negative_slack -$side]]

    # worst paths through a partition pin that start in one level and end in another
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
                  -sort_by_slack]
    set crossings {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set from [level_of [get_full_name $start]]
        set to [level_of [get_full_name $finish]]
        if {$from eq $to} continue
        lappend crossings [list [get_property $end slack] $from $to $start $finish]
        if {[llength $crossings] == 10} break
    }
    if {![llength $crossings]} { error "no $check path crosses a partition boundary" }
    foreach crossing $crossings {
        lassign $crossing slack from to start finish
        puts [format "crossing %s %s %s %.3f %s %s %s %s" $mode $corner $check $slack $from $to \
                  [get_full_name $start] [get_full_name $finish]]
    }

    # a new report frees the path ends found above, so it comes last
    lassign [lindex $crossings 0] slack from to start finish
    report_checks -path_delay $side -through $start -to $finish -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
}
