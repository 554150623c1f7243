set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# the clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            error "clock net [$net getName] is driven by [$driver getName], which has no clock input"
        }
        set net $next
    }
    error "clock net [$net getName] reaches no port"
}

# greedy nearest-neighbour walk through {key x y} items from a start point, giving the keys in order
proc nearest_walk {items start} {
    lassign $start x y
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] key x y
        lappend order $key
        set items [lreplace $items $best $best]
    }
    return $order
}

# a buffer beside a port pin, between the port and its net
proc port_buffer {name port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set buffer [odb::dbInst_create $block $::scan_buffer_master $name]
    lassign [port_centre $port] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::scan_buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::scan_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $port]
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [[$bterm getNet] getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm Y] connect $net
    } else {
        set old [$bterm getNet]
        $bterm disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        [$buffer findITerm Y] connect $net
        $bterm connect $net
    }
    return $buffer
}
set ::scan_buffer_master $buffer_master

# scan_fab_out is tied low in the netlist until its chain exists
set fab_out [$block findBTerm scan_fab_out]
set tie_net [$fab_out getNet]
$fab_out disconnect
if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

# scan units: a synchronizer's first stage travels with its own second stage, so that it never ends a chain and
# passes its bit only to that stage
set units [dict create core_clk {} fab_clk {}]
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *sync_q* $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *sync_meta* $name]} {
        set second [$block findInst [string map {sync_meta sync_q} $name]]
        if {$second eq "NULL"} {
            error "scan stitch: no second stage for $name"
        }
        if {[[$second findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            error "scan stitch: the stages of $name take different clock nets"
        }
        lappend members $second
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend units [clock_root $clock_net] [list $members $clock_net {*}[centre [[lindex $members end] getBBox]]]
    incr flop_count [llength $members]
}
if {[dict size $units] != 2} {
    error "scan stitch: flops on clocks [dict keys $units], not on core_clk and fab_clk alone"
}

# cut a list of units into pieces of about equal flop count
proc balanced_cuts {units pieces} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 0]]
    }
    set result {}
    set piece {}
    set count 0
    set index 1
    foreach unit $units {
        lappend piece $unit
        incr count [llength [lindex $unit 0]]
        if {$index < $pieces && $count >= $index * $total / double($pieces)} {
            lappend result $piece
            set piece {}
            incr index
        }
    }
    lappend result $piece
    return $result
}

# core_clk segments by location: four columns of equal size from west to east, each split at its middle into
# the units above the spine's centre line (upper partition i) and below it (lower partition i+4)
set segments [dict create]
set columns [balanced_cuts [lsort -integer -index 2 [dict get $units core_clk]] 4]
for {set column 0} {$column < 4} {incr column} {
    lassign [balanced_cuts [lsort -integer -index 3 [lindex $columns $column]] 2] lower upper
    dict set segments $column $upper
    dict set segments [expr {$column + 4}] $lower
}

# order inside a segment: clock nets in a walk from the scan input, then the units of each net in a walk
proc segment_order {units start} {
    set nets [dict create]
    foreach unit $units {
        dict lappend nets [lindex $unit 1] $unit
    }
    set centroids {}
    dict for {net members} $nets {
        set x 0.0
        set y 0.0
        foreach unit $members {
            set x [expr {$x + [lindex $unit 2]}]
            set y [expr {$y + [lindex $unit 3]}]
        }
        lappend centroids [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    set position $start
    foreach net [nearest_walk $centroids $start] {
        set keyed [lmap unit [dict get $nets $net] {list $unit {*}[lrange $unit 2 3]}]
        foreach unit [nearest_walk $keyed $position] {
            lappend order $unit
            set position [lrange $unit 2 3]
        }
    }
    return $order
}

# stitch units from a net, with a lockup latch where the clock net changes and one at the end when the sink
# sits on another clock branch
proc stitch {chain units input ends_on_branch} {
    set block [ord::get_db_block]
    set previous $input
    set previous_clock ""
    set position 0
    set inverted 0
    set lockups 0
    set last_box ""
    foreach unit $units {
        foreach flop [lindex $unit 0] {
            set clock [[$flop findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set previous [lockup $chain $lockups $previous $previous_clock $last_box]
                lappend ::scan_report [list $chain $position scan_lockup_${chain}_$lockups [$previous_clock getName] $inverted]
                incr lockups
            }
            set scan_in [$flop findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_QN]
                [$flop findITerm QN] connect $previous
            }
            set previous_clock $clock
            set last_box [$flop getBBox]
            set inverted [expr {!$inverted}]
            lappend ::scan_report [list $chain $position [$flop getName] [$clock getName] $inverted]
            incr position
        }
    }
    if {$ends_on_branch && $previous_clock ne ""} {
        set previous [lockup $chain $lockups $previous $previous_clock $last_box]
        lappend ::scan_report [list $chain $position scan_lockup_${chain}_$lockups [$previous_clock getName] $inverted]
        incr lockups
    }
    incr ::scan_lockups $lockups
    return [list $previous $position $lockups $inverted]
}

# a negative-level latch on the launching clock holds the bit for half a cycle where the branch changes
proc lockup {chain index input clock box} {
    set block [ord::get_db_block]
    set name scan_lockup_${chain}_$index
    set latch [odb::dbInst_create $block $::scan_lockup_master $name]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $input
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}
set ::scan_lockup_master $lockup_master
set ::scan_report {}
set ::scan_lockups 0

# a chain's last flop can hold data without reset, so every scan output is held low outside shift to keep an
# unknown off the port after reset. The gates take scan_en through a buffer of their own, so the flops' enable
# tree keeps its loads.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [odb::dbNet_create $block scan_out_enable]
proc gated_output {name output buffer} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block $::scan_gate_master $name]
    set box [$buffer getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $output
    [$gate findITerm B] connect $::scan_enable
    set gated [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
}
set ::scan_gate_master $gate_master
set ::scan_enable $scan_enable

# the port buffer and any repeaters between a partition's last chain and its scan output make way for the top segment
proc detach_output {port partition_pin} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne [$partition_pin getNet]} {
        set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
        set driver [[lindex $drivers 0] getInst]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan stitch: $port is not wired from [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

# scan_in[k] -> partition k's four chains -> top segment k -> scan_out[k]
# the partition's scan input keeps its wiring from the netlist, so every partition input stays as the RTL has it
set summary {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set partition [$block findInst u_part$chain]
    set partition_output [$partition findITerm "scan_out\[3\]"]
    set partition_net [detach_output $port $partition_output]
    set clock [[$partition findITerm core_clk] getNet]
    set head [lockup $chain head $partition_net $clock [$partition_output getBBox]]
    lappend ::scan_report [list $chain 0 scan_lockup_${chain}_head [$clock getName] 0]
    incr ::scan_lockups
    set order [segment_order [dict get $segments $chain] [centre [$partition_output getBBox]]]
    lassign [stitch $chain $order $head 0] output length lockups inverted
    set buffer [port_buffer scan_out_buffer_$chain $port]
    gated_output scan_out_gate_$chain $output $buffer
    lappend summary [format "chain %d: u_part%d, then a top segment of %d flops and %d lockup latches" \
        $chain $chain $length [expr {$lockups + 1}]]
}

# scan_fab_in -> fab_clk flops -> scan_fab_out
set buffer [port_buffer scan_fab_in_buffer scan_fab_in]
set order [segment_order [dict get $units fab_clk] [port_centre scan_fab_in]]
lassign [stitch fab $order [[$buffer findITerm Y] getNet] 0] output length lockups inverted
set buffer [port_buffer scan_fab_out_buffer scan_fab_out]
gated_output scan_fab_out_gate $output $buffer
lappend summary [format "fabric chain: %d flops and %d lockup latches, %s" $length $lockups \
    [expr {$inverted ? "inverting" : "not inverting"}]]

# scan enable leaves its pin through a buffer, and timing repair builds the tree behind it
port_buffer scan_en_buffer scan_en
set enable_port [$block findBTerm scan_en]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_out_enable_buffer]
lassign [port_centre scan_en] x y
set core [$block getCoreArea]
$enable_buffer setLocation [expr {max($x, [$core xMin])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect [$enable_port getNet]
[$enable_buffer findITerm Y] connect $scan_enable

set handle [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $handle "chain\tposition\tinstance\tclock_net\tinverted"
foreach line $::scan_report {
    puts $handle [join $line \t]
}
close $handle

# a synchronizer's first stage passes its bit to its own second stage and nowhere else
foreach inst [$block getInsts] {
    if {[string match *sync_meta* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && ![string match *sync_q* [[$iterm getInst] getName]]} {
                error "scan stitch: [$inst getName] feeds the chain to [[$iterm getInst] getName]"
            }
        }
    }
}

foreach line $summary {
    puts "scan stitch: $line"
}
puts "scan stitch: $flop_count top flops, $::scan_lockups lockup latches"
