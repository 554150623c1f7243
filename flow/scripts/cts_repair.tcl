set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

# the flow sources this script inside a proc, so the tables that the procs below read are global

# nets of the ungated tree, reached from the clock pin through buffers alone, with their depth below the root
set ::tree_nets {}
set frontier [list $root]
set depth 0
while { [llength $frontier] > 0 } {
  incr depth
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend next $output
      lappend ::tree_nets [list $output $depth]
    }
  }
  set frontier $next
}

proc register_latencies { } {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { ![[$inst getMaster] isBlock] } {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / [llength $values] }
}

proc pin_arrival { iterm } {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc distance { iterm inst } {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  expr { abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2)
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2) }
}

# the buffers in front of memory pin number $index: the last at $site beside the pin, and a first one, if
# any, at the tap of the feed net
proc hang_memory_pin { index iterm feed masters tap site } {
  set block [ord::get_db_block]
  $iterm disconnect
  foreach suffix {"" _tap} {
    set inst [$block findInst "clkbuf_memory_$index$suffix"]
    if { $inst != "NULL" } {
      odb::dbInst_destroy $inst
    }
    set net [$block findNet "clknet_memory_$index$suffix"]
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }

  set stages [list [list "" $site]]
  if { [llength $masters] == 2 } {
    set stages [linsert $stages 0 [list _tap $tap]]
  }
  set input $feed
  foreach master $masters stage $stages {
    lassign $stage suffix location
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_memory_$index$suffix"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block "clknet_memory_$index$suffix"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $iterm connect $input
  estimate_parasitics -placement
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  list [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# every memory clock pin hangs from a buffer of its own beside the pin, which keeps the slew there as sharp as at
# the registers. Its feed is a tree net of any depth near the pin, tapped at the tree buffer on it nearest the pin,
# either directly where that buffer is close or through a second buffer beside it, which keeps a long wire off
# the tree. The feed and sizes whose estimated arrival comes nearest the mean register win.
set ::single_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::tap_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::pin_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::nets_per_depth 3
set ::direct_feed_distance [ord::microns_to_dbu 20.0]
set ::memory_slew_limit 40.0

proc candidate_feeds { iterm target } {
  set feeds {}
  foreach entry $::tree_nets {
    lassign $entry net depth
    set tap NULL
    set tap_distance inf
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { [string match clkbuf_memory_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set distance [distance $iterm $inst]
      if { $distance < $tap_distance } {
        set tap $sink
        set tap_distance $distance
      }
    }
    set arrival [pin_arrival $tap]
    if { $arrival < $target - 2.0 && $arrival > $target - 120.0 } {
      dict lappend feeds $depth [list $tap_distance $net $tap]
    }
  }

  set nearest {}
  dict for {depth entries} $feeds {
    lappend nearest {*}[lrange [lsort -real -index 0 $entries] 0 [expr { $::nets_per_depth - 1 }]]
  }
  return $nearest
}

proc place_memory_pin { index iterm target site } {
  set best {}
  set best_miss inf
  foreach feed [candidate_feeds $iterm $target] {
    lassign $feed tap_distance net tap
    set chains {}
    if { $tap_distance <= $::direct_feed_distance } {
      set chains [lmap size $::single_buffers { list $size }]
    }
    foreach first $::tap_buffers {
      foreach last $::pin_buffers {
        lappend chains [list $first $last]
      }
    }
    set location [[$tap getInst] getLocation]
    foreach masters $chains {
      lassign [hang_memory_pin $index $iterm $net $masters $location $site] arrival slew
      set miss [expr { abs($arrival - $target) }]
      if { $slew <= $::memory_slew_limit && $miss < $best_miss - 0.5 } {
        set best [list $net $masters $location $site]
        set best_miss $miss
      }
    }
  }
  if { $best eq {} } {
    error "clock tree: no feed for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  hang_memory_pin $index $iterm {*}$best
  return $best
}

# two passes, the second from the legal places of the first and the registers' arrival with the memories on
set choices {}
set sites {}
set index 0
foreach iterm $::memory_clock_pins {
  set box [$iterm getBBox]
  dict set sites $index [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  incr index
}
global_connect
estimate_parasitics -placement
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set target [mean [register_latencies]]
  set index 0
  foreach iterm $::memory_clock_pins {
    if { $pass == 1 || abs([pin_arrival $iterm] - $target) > 3.0 } {
      dict set choices $index [place_memory_pin $index $iterm $target [dict get $sites $index]]
    }
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  for { set index 0 } { $index < [llength $::memory_clock_pins] } { incr index } {
    dict set sites $index [[[ord::get_db_block] findInst "clkbuf_memory_$index"] getLocation]
  }
}

# the constraints again, now that port budgets can count from the mean clock arrival, with each corner's own
# hold minima
set ::clock_tree_built 1
source [file join [file dirname [info script]] corner_constraints.tcl]
read_corner_constraints $::env(CONSTRAINTS_FILE) 1
estimate_parasitics -placement

repair_timing_helper

# hold on the release ready paths needs delay on the branches off their setup path, which the joint repair can
# miss, so a hold repair that may take setup slack runs then, and setup repair wins the slack back. The port
# nets are kept as they are meanwhile, because a hold buffer put in front of a port buffer lets setup repair
# remove both and leave the port without a buffer.
if { [worst_slack -min] < 0 } {
  set port_nets [get_nets -of_objects [concat [all_inputs] [all_outputs]]]
  set_dont_touch $port_nets
  repair_timing_helper -hold -allow_setup_violations
  repair_timing_helper -setup
  unset_dont_touch $port_nets
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set latencies [register_latencies]
set memory_latencies {}
set index 0
foreach iterm $::memory_clock_pins {
  lassign [dict get $choices $index] net masters
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  lappend memory_latencies $arrival
  puts [format "clock tree: %s at %.1f ps, slew %.1f ps, from %s through %s" [get_full_name $pin] $arrival \
    [get_property $pin slew_max] [$net getName] [join $masters " and "]]
  incr index
}
set all [concat $latencies $memory_latencies]
puts [format "clock tree: registers %.1f to %.1f ps (mean %.1f), memories %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies] \
  [tcl::mathfunc::min {*}$memory_latencies] [tcl::mathfunc::max {*}$memory_latencies] \
  [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]

source [file join [file dirname [info script]] stage_timing.tcl]
