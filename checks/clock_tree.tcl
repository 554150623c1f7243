set clock_name core_clk
set insertion_limit 595.0
set skew_limit 100.0
set top_share_limit 265.0
set pin_spread_limit 25.0
set partition_share_limit 230.0
set partition_skew_limit 50.0

# the arrival is wanted through the tree even where the slack run keeps clocks ideal
set_propagated_clock [all_clocks]
set clock [get_clocks $clock_name]
if {![llength $clock]} { error "no clock $clock_name" }

# sinks: register clock pins and memory clock pins
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach master [get_lib_cells -filter is_memory */*] {
    set clock_ports {}
    foreach port [get_lib_pins -of_objects $master] {
        if {[get_property $port is_clock]} { lappend clock_ports [get_name $port] }
    }
    foreach memory [get_cells -hierarchical -filter "ref_name == [get_name $master]" *] {
        foreach pin [get_pins -of_objects $memory] {
            if {[get_property $pin lib_pin_name] in $clock_ports} { dict set sinks [get_full_name $pin] $pin }
        }
    }
}
if {![dict size $sinks]} { error "$clock_name reaches no register or memory" }

set partitions [lmap instance [get_cells -filter "ref_name == $partition_module" *] { get_full_name $instance }]
if {![llength $partitions]} { error "$top_module holds no instance of $partition_module" }

proc level_of {name} {
    foreach instance $::partitions {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

# late and early arrival of the rising edge at every sink
set table [open $arrivals w]
puts $table "sink\tlevel\tlate_ps\tearly_ps"
dict for {name pin} $sinks {
    set level [level_of $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e20} {
        error "no arrival of $clock_name at $name"
    }
    puts $table "$name\t$level\t$late\t$early"
    dict lappend late_by_level $level [list $late $name]
    lappend all_late [list $late $name]
    lappend all_early $early
}
close $table

# a hierarchical pin keeps no arrival, so each partition pin is read at the nearest cell input behind it
foreach instance $partitions {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/$clock_name] -filter "direction == input"] {
        lappend loads [get_property $pin arrival_max_rise]
    }
    if {![llength $loads]} { error "$instance/$clock_name drives no cell" }
    if {![dict exists $late_by_level $instance]} { error "$clock_name reaches no sink in $instance" }
    dict set pin_arrival $instance [tcl::mathfunc::min {*}$loads]
}

proc spread {values} {
    set sorted [lsort -real -index 0 $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

lassign [spread $all_late] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set pin_values [dict values $pin_arrival]
set top_share [tcl::mathfunc::max {*}$pin_values]
set pin_spread [expr {$top_share - [tcl::mathfunc::min {*}$pin_values]}]

puts "clock arrival of $clock_name at $corner, mode $mode, late derate, in ps ([dict size $sinks] sinks, each in $arrivals)"
puts [format "%-8s %7s %9s %9s %9s %9s %9s" level sinks pin earliest latest share skew]
set worst_share {-1 -}
set worst_skew {-1 -}
foreach level [concat top $partitions] {
    if {![dict exists $late_by_level $level]} { error "$clock_name reaches no sink in $level" }
    lassign [spread [dict get $late_by_level $level]] low high
    set level_skew [expr {[lindex $high 0] - [lindex $low 0]}]
    if {$level eq "top"} {
        puts [format "%-8s %7d %9s %9.1f %9.1f %9s %9.1f" top [llength [dict get $late_by_level top]] - \
                  [lindex $low 0] [lindex $high 0] - $level_skew]
        continue
    }
    set pin [dict get $pin_arrival $level]
    set share [expr {[lindex $high 0] - $pin}]
    if {$share > [lindex $worst_share 0]} { set worst_share [list $share $level] }
    if {$level_skew > [lindex $worst_skew 0]} { set worst_skew [list $level_skew $level] }
    puts [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $level [llength [dict get $late_by_level $level]] $pin \
              [lindex $low 0] [lindex $high 0] $share $level_skew]
}

# top flops against the partitions' mean
set partition_late {}
dict for {level values} $late_by_level {
    if {$level ne "top"} { lappend partition_late {*}[lmap value $values { lindex $value 0 }] }
}
set top_late [lmap value [dict get $late_by_level top] { lindex $value 0 }]
puts [format "mean arrival: top %.1f, partitions %.1f; earliest early arrival %.1f" \
          [expr {[tcl::mathop::+ {*}$top_late] / [llength $top_late]}] \
          [expr {[tcl::mathop::+ {*}$partition_late] / [llength $partition_late]}] \
          [tcl::mathfunc::min {*}$all_early]]
puts ""

proc judge {item value limit text} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set ::failed 1 }
    puts [format "%s %s: %.1f ps, limit %g ps, %s" $verdict $item $value $limit $text]
}
set failed 0
judge insertion [lindex $latest 0] $insertion_limit "at [lindex $latest 1]"
judge skew $skew $skew_limit "[lindex $earliest 1] to [lindex $latest 1]"
judge "top share" $top_share $top_share_limit "latest partition pin, port driver included"
judge "partition pins" $pin_spread $pin_spread_limit "spread of the [llength $partitions] pins"
judge "partition share" [lindex $worst_share 0] $partition_share_limit "pin to latest sink, in [lindex $worst_share 1]"
judge "partition skew" [lindex $worst_skew 0] $partition_skew_limit "in [lindex $worst_skew 1]"
if {$failed} {
    puts "FAIL clock_tree: $clock_name over a limit through the hierarchy"
    exit 1
}
puts "PASS clock_tree: $clock_name within every limit through the hierarchy"
