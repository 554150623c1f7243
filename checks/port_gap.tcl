proc worst {object property} {
    if {[catch { get_property $object $property } slack] || ![string is double -strict $slack]} { return 1e30 }
    return $slack
}

# a port that reaches no cell is left untimed, where the timer would give its bare arrival as slack
proc connected {port} {
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    foreach net [get_nets -quiet [get_full_name $port]] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == $direction"]]} { return 1 }
    }
    return 0
}

# clock arrival at each register that the port budgets count from, latest and earliest
if {[info exists references]} {
    set table [open $arrivals w]
    foreach name $references {
        set pin [get_pins $name]
        puts $table [format "%s\t%.3f\t%.3f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $table
}

# arrival at each output behind a bound that ignores clock latency, before that bound gives way to a false path
set table [open $arcs w]
foreach name $bounded {
    foreach end [find_timing_paths -from [get_ports $name] -to [all_outputs] -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set last [lindex [get_property $end points] end]
        puts $table [format "%s\t%s\t%.3f" $name [get_full_name [get_property $end endpoint]] [get_property $last arrival]]
    }
}
close $table
source $bounds

set ports [get_ports -quiet *]
if {![llength $ports]} { error "$top_module has no port" }
set table [open $slacks w]
foreach port $ports {
    set setup 1e30
    set hold 1e30
    if {[connected $port]} {
        set setup [worst $port slack_max]
        set hold [worst $port slack_min]
    }
    puts $table [format "%s\t%s\t%.3f\t%.3f" [get_full_name $port] [get_property $port direction] $setup $hold]
}
close $table
puts "slacks of [llength $ports] ports in $slacks"
