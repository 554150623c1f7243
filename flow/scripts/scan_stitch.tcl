read_db $::env(PLACED_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc pin_centre { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# greedy nearest-neighbour walk through {key x y} items from a start point, returning the keys in order
proc nearest_walk { items start } {
  lassign $start x y
  set order {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $distance < $best_distance } {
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

# scan flops by the clock net at their CLK pin: the root, or the output of one clock gate
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [[$inst findITerm CLK] getNet] [list $inst {*}[centre $inst]]
  }
}
set flop_count 0
dict for {clock_net flops} $domains {
  incr flop_count [llength $flops]
}

# domains in a walk from the scan pins, and the flops of each in a walk from where the last one ended
set position [pin_centre [$block findBTerm {scan_in[0]}]]
set centroids {}
dict for {clock_net flops} $domains {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr { $x + [lindex $flop 1] }]
    set y [expr { $y + [lindex $flop 2] }]
  }
  lappend centroids [list $clock_net [expr { $x / [llength $flops] }] [expr { $y / [llength $flops] }]]
}
set path {}
foreach clock_net [nearest_walk $centroids $position] {
  set flops [dict get $domains $clock_net]
  foreach inst [nearest_walk $flops $position] {
    lappend path $inst
  }
  set position [centre [lindex $path end]]
}

# equal cuts, each moved to the nearest place inside one domain, so that the top's hop from one chain
# to the next stays on one branch of the tree
set cuts {0}
for { set chain 1 } { $chain < $chain_count } { incr chain } {
  set target [expr { $chain * $flop_count / $chain_count }]
  for { set offset 0 } { $offset < $flop_count } { incr offset } {
    set found 0
    foreach cut [list [expr { $target - $offset }] [expr { $target + $offset }]] {
      set before [[lindex $path [expr { $cut - 1 }]] findITerm CLK]
      set after [[lindex $path $cut] findITerm CLK]
      if { [$before getNet] == [$after getNet] } {
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
  lappend cuts $cut
}
lappend cuts $flop_count

# scan_out is tied low in the netlist until the chains exist
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $bterm disconnect
    odb::dbNet_destroy $net
  }
}

# each scan port gets a buffer of its own beside its pin, like every other port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer { name bterm } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  lassign [pin_centre $bterm] x y
  $buffer setLocation $x [expr { min($y, [[$block getDieArea] yMax] - [$::buffer_master getHeight]) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [[$bterm getNet] getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm Y] connect $net
    $bterm connect $net
  }
  return $buffer
}

foreach name {scan_en scan_mode} {
  port_buffer "${name}_buffer" [$block findBTerm $name]
}

# the output gates take scan_en through a buffer of their own, so the flops' enable tree keeps its loads
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set enable_port [$block findBTerm scan_en]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_out_enable_buffer]
lassign [pin_centre $enable_port] x y
$enable_buffer setLocation $x [expr { min($y, [[$block getDieArea] yMax] - [$buffer_master getHeight]) }]
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect [$enable_port getNet]
set scan_enable [odb::dbNet_create $block scan_out_enable]
[$enable_buffer findITerm Y] connect $scan_enable

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain\tposition\tinstance\tclock_net\tinverted"
set summary {}
set lockup_total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [lrange $path [lindex $cuts $chain] [expr { [lindex $cuts [expr { $chain + 1 }]] - 1 }]]
  set input_buffer [port_buffer "scan_in_buffer_$chain" [$block findBTerm "scan_in\[$chain\]"]]
  set previous [[$input_buffer findITerm Y] getNet]
  set previous_clock NULL
  set position 0
  set inverted 0
  set lockups 0
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]

    # a negative-level latch on the launching branch holds the bit for half a cycle where the branch changes
    if { $previous_clock != "NULL" && $clock != $previous_clock } {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [[lindex $flops [expr { $position - 1 }]] getBBox]
      $latch setOrigin [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      puts $report "$chain\t$position\t$name\t[$previous_clock getName]\t$inverted"
      incr lockups
    }

    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_clock $clock
    set inverted [expr { !$inverted }]
    puts $report "$chain\t$position\t[$flop getName]\t[$clock getName]\t$inverted"
    incr position

    if { [string match {*sync_meta*} [$flop getName]] && $position == [llength $flops] } {
      error "scan stitch: chain $chain ends on the synchronizer stage [$flop getName]"
    }
  }
  set output_buffer [port_buffer "scan_out_buffer_$chain" [$block findBTerm "scan_out\[$chain\]"]]

  # the chain's last flop holds data without reset, so scan_out is held low outside shift to keep
  # an unknown off the port after reset
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set box [$output_buffer getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gated
  [$output_buffer findITerm A] connect $gated
  incr lockup_total $lockups
  lappend summary [format "chain %d: %d flops, %d lockup latches, %s" $chain [llength $flops] $lockups \
    [expr { $inverted ? "inverting" : "not inverting" }]]
}
close $report

# a synchronizer's first stage must pass its bit straight to its own second stage
foreach inst [$block getInsts] {
  if { [string match {*sync_meta*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" && ![string match {*sync_q*} [[$iterm getInst] getName]] } {
        error "scan stitch: [$inst getName] feeds the chain to [[$iterm getInst] getName]"
      }
    }
  }
}

foreach line $summary {
  puts "scan stitch: $line"
}
puts "scan stitch: $flop_count flops in [dict size $domains] clock domains, $lockup_total lockup latches"

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
