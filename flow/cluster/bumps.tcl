read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $::env(CLUSTER_BUMP_PITCH)]
set pad [ord::microns_to_dbu $::env(CLUSTER_BUMP_PAD)]
set step [expr {$pitch / 2}]

# bump array
# each rail has a bump every pitch in both directions, and the VSS array sits half a pitch off the VDD array in x
# and y, so the two form a checkerboard of half the pitch that is centred on the die
set columns [expr {([$die dx] - $pad) / $step + 1}]
set rows [expr {([$die dy] - $pad) / $step + 1}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $step) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $step) / 2}]
set bumps [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {$column % 2 != $row % 2} {
            continue
        }
        set rail [expr {$column % 2 ? "VSS" : "VDD"}]
        dict lappend bumps $rail [list [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
    }
}

# straps of each rail on the top layer
set top_layer M9
foreach rail {VDD VSS} {
    set straps($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $top_layer} {
                lappend straps($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps($rail)] == 0} {
        error "$rail has no straps on $top_layer"
    }
}

# sources on the straps under each pad, four along every strap that the pad covers
set spacing [ord::microns_to_dbu 4.0]
set lines {}
foreach rail {VDD VSS} {
    set points {}
    foreach bump [dict get $bumps $rail] {
        lassign $bump x y
        set covered 0
        foreach strap $straps($rail) {
            lassign $strap left bottom right top
            set middle [expr {($left + $right) / 2}]
            if {$middle < $x - $pad / 2 || $middle > $x + $pad / 2} {
                continue
            }
            foreach offset {-3 -1 1 3} {
                set point_y [expr {$y + $offset * $spacing / 2}]
                if {$point_y >= $bottom && $point_y <= $top} {
                    lappend points [format {["%s", %.3f, %.3f]} $top_layer [ord::dbu_to_microns $middle] \
                        [ord::dbu_to_microns $point_y]]
                    set covered 1
                }
            }
        }
        if {!$covered} {
            error "$rail bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um lies over no $rail strap"
        }
    }
    lappend lines "sources.$rail = \[[join $points {, }]\]"
    puts [format "bumps: %d %s pads of %.0f um at a pitch of %.0f um, %d source points" \
        [llength [dict get $bumps $rail]] $rail $::env(CLUSTER_BUMP_PAD) $::env(CLUSTER_BUMP_PITCH) [llength $points]]
}
set handle [open $::env(CLUSTER_BUILD)/power_sources.toml w]
puts $handle [join $lines \n]
close $handle
