source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [cluster_outline $::env(PARTITION_LEF) $::env(CLUSTER_MARGIN) $::env(CLUSTER_CHANNEL) $::env(CLUSTER_SPINE) \
    $::env(CLUSTER_STRIP_GAP)]
lassign [dict get $outline die] die_left die_bottom - die_top

# partitions
# upper partition i and lower partition i+4 share a column, and the lower row is mirrored to face the spine
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mre_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    error "expected eight mre_partition instances, found [llength $partitions]"
}
foreach name $partitions {
    set index [lsearch -exact $partitions $name]
    set x [lindex [dict get $outline columns] [expr {$index % 4}]]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x [dict get $outline upper_y]] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x [dict get $outline lower_y]] -orientation MX
    }
}

# placement grid and pin tracks
# place_macro puts a partition's pins on the tracks of their layer, mirrored copies included, and the partition must
# still start on a site
proc pin_on_track {block iterm} {
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
    } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
    }
    return [expr {[lsearch -sorted -integer -exact $tracks $centre] >= 0}]
}

set site [[lindex [$block getRows] 0] getSite]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set release_low [[$block getDieArea] yMax]
set release_high 0
foreach name $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {([$box xMin] - $core_left) % [$site getWidth] != 0 || ([$box yMin] - $core_bottom) % [$site getHeight] != 0} {
        error "$name lies off the placement grid at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {![pin_on_track $block $iterm]} {
                error "pin [[$iterm getMTerm] getName] of $name is off track"
            }
        }
    }
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
        set release_low [expr {min($release_low, [$box yMin])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
        set release_high [expr {max($release_high, [$box yMax])}]
    }
    puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
set spine_bottom [ord::dbu_to_microns $spine_low]
set spine_top [ord::dbu_to_microns $spine_high]

# top cells in the spine and in the release strips
# rows beside and between the partitions would be narrower than the tap distance, so they are removed
set keepout [ord::microns_to_dbu $::env(CLUSTER_SPINE_KEEPOUT)]
set gap [ord::microns_to_dbu $::env(CLUSTER_STRIP_GAP)]
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_spine [expr {[$box yMin] >= $spine_low + $keepout && [$box yMax] <= $spine_high - $keepout}]
    set in_strip [expr {[$box yMax] <= $release_low - $gap || [$box yMin] >= $release_high + $gap}]
    if {!$in_spine && !$in_strip} {
        odb::dbRow_destroy $row
    }
}

# release pins straight above or below the partition pins
# rel_valid passes a gate that holds it low in reset, so a port is traced back through at most one cell
proc partition_pin_of {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mre_partition"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    foreach far [[$input getNet] getITerms] {
                        if {[[[$far getInst] getMaster] getName] eq "mre_partition"} {
                            return $far
                        }
                    }
                }
            }
        }
    }
    return ""
}

foreach port [lmap port [get_ports rel_*] {get_full_name $port}] {
    set bterm [$block findBTerm $port]
    set iterm [partition_pin_of [$bterm getNet]]
    if {$iterm eq ""} {
        error "release port $port reaches no partition pin"
    }
    set upper [expr {[lsearch -exact $partitions [[$iterm getInst] getName]] < 4}]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$upper ? $die_top : $die_bottom}]] -force_to_die_boundary
}

# core_clk at the south-west corner, on the layer of the trunk that climbs the west margin
place_pin -pin_name core_clk -layer M7 -location [list 1.0 $die_bottom] -force_to_die_boundary

# west edge beside the spine, by interface from south to north
set west_pins {}
foreach pattern {scan_* *_rst_n fab_clk ahb_* desc_*} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        set bterm [$block findBTerm $port]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [lsearch -exact $west_pins $port] < 0} {
            lappend west_pins $port
        }
    }
}
set west_pitch [expr {3 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]
set west_start [expr {($spine_bottom + $spine_top - ([llength $west_pins] - 1) * $west_pitch) / 2}]
foreach port $west_pins {
    place_pin -pin_name $port -layer M4 -location [list $die_left $west_start] -force_to_die_boundary
    set west_start [expr {$west_start + $west_pitch}]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}
