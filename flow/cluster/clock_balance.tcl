set block [ord::get_db_block]
set db [ord::get_db]

# flop arrival behind a partition's clock pin, from the clock tree paths of its slow timing view at the pin's slew
proc tree_path {view type slew} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $type]
    if {![regexp $pattern $view -> template values]} {
        error "no ${type}_clock_tree_path in the partition's timing view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $view -> index]} {
        error "no index of $template in the partition's timing view"
    }
    set index [split $index ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index $at-1]
    set x1 [lindex $index $at]
    set y0 [lindex $values $at-1]
    set y1 [lindex $values $at]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set handle [open $::env(PARTITION_LIB)]
set view [read $handle]
close $handle

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc partition_arrivals {} {
    lmap pin [get_pins u_part*/core_clk] {get_property $pin arrival_max_rise}
}

proc top_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "mre_partition"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# the top's registers are balanced to the partitions' mean flop arrival
# a late top tree moves its tap ahead of the root buffer, and an early one gets delay buffers ahead of the tap
set slews [lmap pin [get_pins u_part*/core_clk] {get_property $pin slew_max_rise}]
set pin_slew [mean $slews]
set partition_latency [expr {([tree_path $view min $pin_slew] + [tree_path $view max $pin_slew]) / 2}]

set tap [$block findInst clock_top_tap]
set hand_cells [get_cells {clock_trunk_* clock_tree_* clock_top_tap}]
set hand_nets [get_nets {core_clk clock_trunk_* clock_tree_*}]
unset_dont_touch $hand_cells
unset_dont_touch $hand_nets
set target [expr {[mean [partition_arrivals]] + $partition_latency}]
set gap [expr {$target - [mean [top_arrivals]]}]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delays 0
if {$gap < 0} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [[[$block findInst clock_tree_root_buffer] findITerm A] getNet]
    estimate_parasitics -placement
    set gap [expr {$target - [mean [top_arrivals]]}]
}
while {$gap > 0 && $delays < 40} {
    set input [[$tap findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master clock_top_delay_$delays]
    $buffer setLocation {*}[$tap getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_top_delay_net_$delays]
    $net setSigType CLOCK
    [$tap findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set step [expr {$target - [mean [top_arrivals]]}]
    incr delays
    if {abs($step) >= abs($gap)} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr delays -1
        estimate_parasitics -placement
        break
    }
    set gap $step
}
set_dont_touch [concat $hand_cells [get_cells -quiet clock_top_delay_*]]
set_dont_touch $hand_nets
detailed_placement
estimate_parasitics -placement

# timing repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock figures at SS with the late derate, the port's driving cell included
set partitions [partition_arrivals]
set top [top_arrivals]
set report [open $::env(REPORTS_DIR)/clock.rpt w]
puts $report [format "%-28s %10s" "partition clock pin" "arrival (ps)"]
foreach pin [get_pins u_part*/core_clk] {
    puts $report [format "%-28s %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts $report ""
puts $report [format "%-44s %10.1f" "partition pins, mean" [mean $partitions]]
puts $report [format "%-44s %10.1f" "partition pins, latest" [tcl::mathfunc::max {*}$partitions]]
puts $report [format "%-44s %10.1f" "partition pins, spread" \
    [expr {[tcl::mathfunc::max {*}$partitions] - [tcl::mathfunc::min {*}$partitions]}]]
puts $report [format "%-44s %10.1f" "partition pins, slew" $pin_slew]
puts $report [format "%-44s %10.1f" "partition flops behind the pin, mean (view)" $partition_latency]
puts $report [format "%-44s %10.1f" "top registers, target" $target]
puts $report [format "%-44s %10.1f" "top registers, mean" [mean $top]]
puts $report [format "%-44s %10.1f" "top registers, earliest" [tcl::mathfunc::min {*}$top]]
puts $report [format "%-44s %10.1f" "top registers, latest" [tcl::mathfunc::max {*}$top]]
puts $report [format "%-44s %10d" "top registers" [llength $top]]
puts $report [format "%-44s %10d" "delay buffers ahead of the top tap" $delays]
puts $report [format "%-44s %10s" "top tap fed from" [[[$tap findITerm A] getNet] getName]]
close $report
report_checks -path_delay max -through [get_pins u_part3/core_clk] -format full_clock_expanded -group_path_count 1 \
    >> $::env(REPORTS_DIR)/clock.rpt

