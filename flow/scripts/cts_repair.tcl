set block [ord::get_db_block]

# buffers of the ungated tree, reached from the clock pin through buffers alone, and those that drive registers
set leaves {}
set root [[$block findBTerm core_clk] getNet]
set nets [list $root]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend nets $output
    foreach load [$output getITerms] {
      if { [string match SDFH* [[[$load getInst] getMaster] getName]] } {
        lappend leaves $inst
        break
      }
    }
  }
}

proc register_latencies { } {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}

proc pin_arrival { iterm } {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# each memory clock pin hangs from a buffer of its own beside the leaf buffer nearest the pin, fed from that
# leaf's input net, and is moved up the tree while that brings it nearer the mean register
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memory_buffers {}
set count 0
foreach iterm $::memory_clock_pins {
  set pin [$iterm getBBox]
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr { abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin]) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$count"]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_memory_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_buffers [list $iterm $buffer]
  incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

set latencies [register_latencies]
set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
foreach entry $memory_buffers {
  lassign $entry iterm buffer
  set input [$buffer findITerm A]
  set arrival [pin_arrival $iterm]
  while { $arrival > $mean + 5.0 && [$input getNet] != $root } {
    set net [$input getNet]
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set parent [[[$driver getInst] findITerm A] getNet]
      }
    }
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set earlier [pin_arrival $iterm]
    if { abs($earlier - $mean) > abs($arrival - $mean) } {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $earlier
  }
}

set latencies [register_latencies]
foreach entry $memory_buffers {
  lassign $entry iterm buffer
  puts [format "clock tree: %s/%s at %.1f ps from %s, registers %.1f to %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [pin_arrival $iterm] [[[$buffer findITerm A] getNet] getName] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# the constraints again, now that port budgets can count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_timing.tcl]
