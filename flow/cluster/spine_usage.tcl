lassign $argv guide_file def_file lef_file congestion_file
set layers {M2 M4 M6}

# the specification's limit on M4 and M6 along the spine, and the platform's capacity adjustment for global routing
set limited {M4 M6}
set limit 85
set adjustment 0.25

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_text {file} {
    if {![file readable $file]} {
        fail "can't read $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# partition outline and placement
if {![regexp {MACRO\s+mre_partition\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text $lef_file] -> part_width part_height]} {
    fail "no size of mre_partition in $lef_file"
}
set def [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu]} {
    fail "no units in $def_file"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_left die_bottom die_right die_top]} {
    fail "no die area in $def_file"
}
set lower_tops {}
set upper_bottoms {}
foreach {all name x y orient} [regexp -all -inline {\n\s*- (\S+) mre_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $def] {
    if {$orient in {FS S}} {
        lappend lower_tops [expr {$y + round($part_height * $dbu)}]
    } else {
        lappend upper_bottoms $y
    }
}
if {[llength $lower_tops] != 4 || [llength $upper_bottoms] != 4} {
    fail "expected four partitions in each row, found [llength $lower_tops] and [llength $upper_bottoms]"
}
set spine_bottom [tcl::mathfunc::max {*}$lower_tops]
set spine_top [tcl::mathfunc::min {*}$upper_bottoms]

# tracks inside the spine, less those under supply straps that run along it
set die_width [expr {$die_right - $die_left}]
foreach layer $layers {
    set straps {}
    foreach {all width x1 y x2} [regexp -all -inline "(?:ROUTED|NEW) $layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+) \\3 \\)" $def] {
        if {$x2 - $x1 > $die_width / 2} {
            lappend straps [list $y $width]
        }
    }
    set count 0
    foreach {all origin number step} [regexp -all -inline "TRACKS Y (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $layer ;" $def] {
        for {set index 0} {$index < $number} {incr index} {
            set y [expr {$origin + $index * $step}]
            set free [expr {$y > $spine_bottom && $y < $spine_top}]
            foreach strap $straps {
                lassign $strap middle width
                if {abs($y - $middle) < $width / 2 + $step / 2} {
                    set free 0
                }
            }
            incr count $free
        }
    }
    if {$count == 0} {
        fail "no $layer tracks in the spine"
    }
    set raw($layer) $count
    set capacity($layer) [expr {$count * (1.0 - $adjustment)}]
}

# guides of horizontal layers inside the spine
# usage is counted at every gcell edge across the spine, against the router's capacity of raw tracks less the
# layer adjustment
set gcell 0
set guides {}
if {![file readable $guide_file]} {
    fail "can't read $guide_file"
}
set handle [open $guide_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 5} {
        lassign $line x1 y1 x2 y2 layer
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
        if {$gcell == 0 || $size < $gcell} {
            set gcell $size
        }
        set middle [expr {($y1 + $y2) / 2}]
        if {$layer in $layers && $middle > $spine_bottom && $middle < $spine_top} {
            lappend guides [list $layer $x1 $x2]
        }
    }
}
close $handle
if {$gcell <= 0 || [llength $guides] == 0} {
    fail "no guides in the spine from $guide_file"
}

# demand at every gcell edge across the spine
set edges [expr {($die_right - $die_left) / $gcell}]
foreach layer $layers {
    for {set edge 1} {$edge < $edges} {incr edge} {
        set demand($layer,$edge) 0
    }
}
foreach guide $guides {
    lassign $guide layer x1 x2
    set first [expr {($x1 - $die_left) / $gcell + 1}]
    set last [expr {($x2 - $die_left) / $gcell - 1}]
    if {($x2 - $die_left) % $gcell != 0} {
        set last [expr {($x2 - $die_left) / $gcell}]
    }
    for {set edge $first} {$edge <= $last} {incr edge} {
        incr demand($layer,$edge)
    }
}

# overflow of the route
set overflow [regexp -all {violation type:} [read_text $congestion_file]]

# report
set micron [expr {double($dbu)}]
puts [format "spine from y = %.3f to %.3f um, %.3f um high; gcell %.3f um; layer adjustment %.2f" \
    [expr {$spine_bottom / $micron}] [expr {$spine_top / $micron}] [expr {($spine_top - $spine_bottom) / $micron}] \
    [expr {$gcell / $micron}] $adjustment]
puts ""
puts [format "%-6s %10s %10s %10s %12s %10s" layer tracks capacity "most wires" "at x (um)" usage]
set status 0
foreach layer $layers {
    set worst 0
    set worst_edge 1
    for {set edge 1} {$edge < $edges} {incr edge} {
        if {$demand($layer,$edge) > $worst} {
            set worst $demand($layer,$edge)
            set worst_edge $edge
        }
    }
    set usage [expr {100.0 * $worst / $capacity($layer)}]
    set verdict ""
    if {$layer in $limited && $usage > $limit} {
        set verdict "over ${limit}%"
        set status 1
    }
    puts [format "%-6s %10d %10.0f %10d %12.1f %9.1f%% %s" $layer $raw($layer) $capacity($layer) $worst \
        [expr {($die_left + $worst_edge * $gcell) / $micron}] $usage $verdict]
}
puts ""
puts "profile along the spine (wires crossing each cut, M4 and M6 usage)"
puts [format "%10s %6s %6s %6s %8s %8s" "x (um)" M2 M4 M6 "M4 %" "M6 %"]
set step [expr {max(1, $edges / 40)}]
for {set edge $step} {$edge < $edges} {incr edge $step} {
    puts [format "%10.1f %6d %6d %6d %7.1f%% %7.1f%%" [expr {($die_left + $edge * $gcell) / $micron}] \
        $demand(M2,$edge) $demand(M4,$edge) $demand(M6,$edge) \
        [expr {100.0 * $demand(M4,$edge) / $capacity(M4)}] [expr {100.0 * $demand(M6,$edge) / $capacity(M6)}]]
}
puts ""
puts "overflowed gcell edges in the route: $overflow"
if {$overflow > 0} {
    set status 1
}
puts [expr {$status ? "FAIL" : "PASS"}]
exit $status
