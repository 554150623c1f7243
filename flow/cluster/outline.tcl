# placement grid: partitions start on a site (0.054 um), on the M1 and M3 tracks (0.036 um) and on the M5 tracks
# (0.048 um) that carry their spine and release pins
set cluster_x_grid 0.432
set cluster_row 0.27

proc cluster_snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc cluster_partition_size {lef} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp {MACRO\s+mre_partition\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no size of mre_partition in $lef"
    }
    return [list $width $height]
}

proc cluster_outline {lef margin channel spine strip_gap} {
    global cluster_x_grid cluster_row
    lassign [cluster_partition_size $lef] width height

    set margin_x [cluster_snap_up $margin $cluster_x_grid]
    set margin_y [cluster_snap_up $margin $cluster_row]
    set pitch_x [cluster_snap_up [expr {$width + $channel}] $cluster_x_grid]
    set lower_y $margin_y
    set upper_y [cluster_snap_up [expr {$lower_y + $height + $spine}] $cluster_row]
    set die_width [expr {2 * $margin_x + 3 * $pitch_x + $width}]
    set die_height [cluster_snap_up [expr {$upper_y + $height + $margin_y}] $cluster_row]

    dict set outline partition [list $width $height]
    dict set outline columns [list $margin_x [expr {$margin_x + $pitch_x}] [expr {$margin_x + 2 * $pitch_x}] [expr {$margin_x + 3 * $pitch_x}]]
    dict set outline lower_y $lower_y
    dict set outline upper_y $upper_y
    dict set outline channel [expr {$pitch_x - $width}]
    dict set outline spine [list [expr {$lower_y + $height}] $upper_y]
    dict set outline die [list 0 0 $die_width $die_height]

    # the core reaches into the north and south margins, which hold rows for the release gates
    set core_y [cluster_snap_up $strip_gap $cluster_row]
    dict set outline core [list $margin_x $core_y [expr {$die_width - $margin_x}] [expr {$die_height - $core_y}]]
    return $outline
}

proc cluster_format {values} {
    return [join [lmap value $values {format %.3f $value}]]
}

# from make: tclsh outline.tcl die|core LEF MARGIN CHANNEL SPINE STRIP_GAP
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    lassign $argv item lef margin channel spine strip_gap
    puts [cluster_format [dict get [cluster_outline $lef $margin $channel $spine $strip_gap] $item]]
}
