# from make: tclsh abstract_access.tcl IN.lef OUT.lef DEPTH CLEARANCE LAYERS
# The partition's routed abstract draws one obstruction over the whole outline on every layer, its own M5 pins
# included, so the router finds no access point on them. This copy keeps that obstruction, but opens a slot
# through it from the outline edge to each signal pin, as wide as the pin and a clearance on either side, on the
# pin's layer and on the layers named, which the router's vias onto the pin need. Metal of the partition away
# from its pins stays covered.
lassign $argv source target depth clearance
set via_layers [lrange $argv 4 end]

set handle [open $source]
set text [read $handle]
close $handle

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $source"
}

# signal pins: the side and extent of each shape
set slots [dict create]
set pin_count 0
set pin ""
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply 0
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
    }
    if {[regexp {USE\s+(POWER|GROUND)} $line]} {
        set supply 1
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$supply || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        continue
    }
    if {$y0 <= $depth} {
        set side south
    } elseif {$y1 >= $height - $depth} {
        set side north
    } else {
        error "pin $pin of $source does not lie on the south or north edge"
    }
    foreach slot_layer [concat [list $layer] $via_layers] {
        dict lappend slots $slot_layer [list $side [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    }
    incr pin_count
}

# the span from low to high less the slots, as a list of intervals
proc remaining {low high gaps} {
    set pieces {}
    set start $low
    foreach gap [lsort -real -index 0 $gaps] {
        lassign $gap from to
        if {$from > $start} {
            lappend pieces [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend pieces [list $start $high]
    }
    return $pieces
}

proc rect {x0 y0 x1 y1} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1
}

# obstruction layers
if {![regexp -indices {\n\s*OBS\s*\n([^E]*(?:E(?!ND\s*\n)[^E]*)*)\n\s*END\s*\n} $text -> body_range]} {
    error "no OBS in $source"
}
set body [string range $text {*}$body_range]
set lines {}
set layer ""
set slotted 0
foreach line [split $body \n] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend lines $line
        continue
    }
    if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] || ![dict exists $slots $layer]} {
        lappend lines $line
        continue
    }
    set sides [dict create south {} north {}]
    foreach slot [dict get $slots $layer] {
        lassign $slot side from to
        dict lappend sides $side [list $from $to]
    }
    set inner_bottom $depth
    set inner_top [expr {$height - $depth}]
    lappend lines [rect $x0 $inner_bottom $x1 $inner_top]
    foreach piece [remaining $x0 $x1 [dict get $sides south]] {
        lassign $piece from to
        lappend lines [rect $from $y0 $to $inner_bottom]
    }
    foreach piece [remaining $x0 $x1 [dict get $sides north]] {
        lassign $piece from to
        lappend lines [rect $from $inner_top $to $y1]
    }
    incr slotted
}
if {$slotted == 0} {
    error "no obstruction of $source lies on a pin layer"
}

set text [string replace $text {*}$body_range [join $lines \n]]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts [format "abstract access: %d pin shapes, slots on %d obstruction layers, %.3f um deep" $pin_count $slotted $depth]
