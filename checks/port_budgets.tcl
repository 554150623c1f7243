proc worst {pins property} {
    set slack ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}

proc emit {instance port direction loads} {
    puts $::table [join [list $::mode $::corner $::level $instance $port $direction \
        [worst $loads slack_max] [worst $loads slack_min]] \t]
}

set table [open $table_file w]
set count 0
if {[info exists budgets_sdc]} { puts $table "# budgets $budgets_sdc $budgets_unit" }

# the partition alone: the slack at each port under its own budgets
if {$level eq "partition"} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {[get_full_name $port] in {core_clk}} continue
        emit - [get_full_name $port] $direction [list $port]
        incr count
    }
}

# the flat top: the slack at the leaf pins just behind each partition pin, which only paths through that
# pin reach
if {$level eq "flat"} {
    foreach instance [get_cells -filter "ref_name == $partition_module" *] {
        set name [get_full_name $instance]
        foreach pin [get_pins -of_objects $instance] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {$port eq "core_clk"} continue
            set direction [get_property $pin direction]
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} { error "no net at $name/$port" }
            set loads {}
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                set load [$iterator next]
                if {[get_property $load direction] ne "input" && ![$load is_top_level_port]} continue
                if {![$load is_leaf] && ![$load is_top_level_port]} continue
                set inside [expr {[string first "$name/" [get_full_name $load]] == 0}]
                if {$inside == ($direction eq "input")} { lappend loads $load }
            }
            $iterator finish
            emit $name $port $direction $loads
            incr count
        }
    }
}

close $table
if {!$count} { error "no partition pin found" }
puts "port_budgets $level $mode $corner: $count pins"
