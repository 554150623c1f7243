set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spine and partition clock pins
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mre_partition"} {
        lappend partition_pins $iterm
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $partition_pins] != 8} {
    error "core_clk reaches [llength $partition_pins] partition clock pins, not eight"
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# columns of the H-tree, from the pins of the upper and lower partition that share an x position
set columns {}
foreach iterm $partition_pins {
    lassign [centre [$iterm getBBox]] x
    dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "partition clock pins stand in [llength $column_x] columns, not four"
}
foreach x $column_x {
    if {[llength [dict get $columns $x]] != 2} {
        error "column at [ord::dbu_to_microns $x] um holds [llength [dict get $columns $x]] partition clock pins"
    }
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# placement on the row and site grid
# hooks run inside a procedure, so the procedures below look the block up themselves
proc on_grid {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        if {$best eq "" || abs([$box yMin] - $y) < abs([lindex $best 1] - $y)} {
            set best [list $x [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    return $best
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[on_grid $x $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# trunk up the west edge from the corner pin, then along the spine to its centre
# the first repeater stands in the release strip beside the pin, because the west margin has no rows. The spine run
# of about 225 um has one repeater at its middle. The router tapers a non-default wire to the default width along
# each whole segment that starts at a pin, so the run is a default-width M6 wire, and unbroken it took 45 ps and
# reached the root buffer with a 136 ps edge at SS.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_nets {}
set trunk_master BUFx16f_ASAP7_75t_L
set west_x [expr {[$core xMin] + 8 * $site_width}]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
set net $port_net
set stops [list [list $west_x [$core yMin] $trunk_master] [list $west_x $spine_middle BUFx24_ASAP7_75t_L] \
    [list [expr {($west_x + $root_x) / 2}] $spine_middle BUFx24_ASAP7_75t_L]]
set index 0
foreach stop $stops {
    lassign $stop x y master
    set next [clock_net clock_trunk_$index]
    lappend clock_nets $next
    clock_buffer clock_trunk_buffer_$index $master $x $y $net $next
    set net $next
    incr index
}

# balanced H-tree from the spine centre to the clock pin at the middle of each partition's spine edge
set root_net [clock_net clock_tree_root]
lappend clock_nets $root_net
clock_buffer clock_tree_root_buffer BUFx24_ASAP7_75t_L $root_x $spine_middle $net $root_net
foreach side {0 1} {
    set half_net [clock_net clock_tree_half_$side]
    lappend clock_nets $half_net
    clock_buffer clock_tree_half_buffer_$side $trunk_master [lindex $half_x $side] $spine_middle $root_net $half_net
    foreach column [lrange $column_x [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set number [lsearch $column_x $column]
        set leaf_net [clock_net clock_tree_column_$number]
        lappend clock_nets $leaf_net
        clock_buffer clock_tree_column_buffer_$number BUFx12f_ASAP7_75t_L $column $spine_middle $half_net $leaf_net
        foreach iterm [dict get $columns $column] {
            $iterm connect $leaf_net
        }
    }
}

# the top's own registers hang from a tap at the spine centre, and the tree builder makes their tree
set top_net [clock_net clock_top]
clock_buffer clock_top_tap BUFx12f_ASAP7_75t_L $root_x $spine_middle $root_net $top_net
foreach iterm $top_sinks {
    $iterm connect $top_net
}

# trunk wires on M6 and M7 at twice the width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach net [concat [list $port_net] $clock_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
}
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}
foreach inst [$block getInsts] {
    if {[string match clock_t* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [concat [list $port_net] $clock_nets] {
    set_dont_touch [get_nets [$net getName]]
}

# trees behind the clock gates first, so that the tree builder sees their insertion when it balances the tap's
# tree and fab_clk's against them
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_cells {-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_cells
set ::env(CTS_ARGS) [concat [list -clk_nets [list clock_top [[[$block findBTerm fab_clk] getNet] getName]]] $tree_cells]

puts [format "clock trunk: %d repeaters to the spine centre at %.3f %.3f um, columns at %s um" [llength $stops] \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $spine_middle] \
    [join [lmap x $column_x {format %.3f [ord::dbu_to_microns $x]}] ", "]]
