proc split_pin {pin} {
    set name [get_full_name $pin]
    set at [string first / $name]
    list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]
}

proc inner_loads {pin} {
    lassign [split_pin $pin] instance port
    set loads {}
    foreach net [get_nets -quiet $instance/$port] {
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[get_property $leaf direction] eq "input" && ![get_property $leaf is_hierarchical]} { lappend loads $leaf }
        }
    }
    return $loads
}

# where a path through a partition pin meets the other level: the pin itself for a timing view, the first cells
# behind it in the flat netlist
proc input_ends {pin} {
    if {[get_property $pin is_hierarchical]} { return [inner_loads $pin] }
    return [list $pin]
}

proc output_ends {pin} {
    set ends {}
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} continue
            lassign [split_pin $load] instance port
            if {[dict exists $::partition_names $instance] && [string first / $port] < 0} {
                lappend ends {*}[input_ends $load]
            } elseif {![get_property $load is_hierarchical]} {
                lappend ends $load
            }
        }
        lappend ends {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    return $ends
}

proc carries_clock {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && [sta::is_clock $other]} { return 1 }
        }
    }
    return 0
}

proc worst {objects property} {
    set found 1e30
    foreach object $objects {
        if {[catch { get_property $object $property } slack]} continue
        if {[string is double -strict $slack] && $slack < $found} { set found $slack }
    }
    return $found
}

set partitions [get_cells -filter "ref_name == $partition_module" *]
if {![llength $partitions]} { error "$top_module holds no instance of $partition_module" }
set partition_names {}
foreach instance $partitions { dict set partition_names [get_full_name $instance] 1 }

set table [open $slacks w]
foreach instance $partitions {
    foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        if {[carries_clock $pin]} continue
        if {$direction eq "input"} {
            set ends [input_ends $pin]
        } elseif {$direction eq "output"} {
            set ends [output_ends $pin]
        } else {
            continue
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f\t%d" [get_full_name $pin] $direction [worst $ends slack_max] \
                         [worst $ends slack_min] [llength $ends]]
    }
}
close $table
puts "slacks of [llength $partitions] $partition_module copies in $slacks"
