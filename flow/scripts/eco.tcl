source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

proc standard_cells { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP} } {
      lappend found $inst
    }
  }
  return $found
}

# start state of every standard cell: master, place and orientation
set start {}
foreach inst [standard_cells] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco start: [dict size $start] standard cells"

# extraction of the routed start on the updated rules. It comes ahead of the swaps, because a swapped master's pins
# no longer meet every routed wire, and the extraction then keeps nothing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_start.spef

# one-for-one swaps of the banned cells
set swaps {}
set handle [open $::env(ECO_SWAPS)]
foreach line [split [read $handle] "\n"] {
  if { [llength $line] == 2 } {
    dict set swaps {*}$line
  } elseif { [string trim $line] != "" } {
    error "eco: unreadable swap line '$line'"
  }
}
close $handle

set swapped {}
foreach inst [standard_cells] {
  set banned [[$inst getMaster] getName]
  if { [dict exists $swaps $banned] } {
    set replacement [$db findMaster [dict get $swaps $banned]]
    if { $replacement == "NULL" || ![$inst swapMaster $replacement] } {
      error "eco: [$inst getName] can't become [dict get $swaps $banned]"
    }
    dict incr swapped "$banned [dict get $swaps $banned]"
  }
}
dict for {pair count} $swapped {
  puts [format "eco swap %-26s -> %-26s %5d" {*}$pair $count]
}

# cells that only the repairs may move: the start's cells stay put, except swaps that grew
remove_fillers
foreach inst [standard_cells] {
  lassign [dict get $start [$inst getName]] master_name
  if { [[$inst getMaster] getName] == $master_name || [[$inst getMaster] getWidth] == [[$db findMaster $master_name] getWidth] } {
    $inst setPlacementStatus LOCKED
  }
}

# parasitics of a global route on the updated layer capacitance. The routed nets then take the extraction of
# their wires on the updated rules, and only nets that the repairs change fall back to the global route's estimate.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
read_spef $::env(RESULTS_DIR)/6_0_start.spef

# the port budgets count from the mean register arrival on these parasitics
set ::clock_tree_built 1
if { [info exists ::env(CLUSTER_CONSTRAINTS)] } {
  source $::env(CLUSTER_CONSTRAINTS)
  set_propagated_clock [all_clocks]
} else {
  # the partition's hold minima differ by corner, and the slow corner's new scene takes the same parasitics
  source [file join [file dirname [info script]] corner_constraints.tcl]
  read_corner_constraints $::env(CONSTRAINTS_FILE) 1
  estimate_parasitics -global_routing
  read_spef $::env(RESULTS_DIR)/6_0_start.spef
}
puts "eco timing after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# repairs on the updated capacitance, setup then hold. The router's design repair buffered a tenth of the top's
# nets for edge rates over the partitions that no limit asks for, so slew and load are left to the sign-off's
# electrical check, and the repair keeps the buffers it finds.
global_route -start_incremental
if { [info exists ::env(ECO_CLOSURE_TCL)] } {
  source $::env(ECO_CLOSURE_TCL)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# resized cells may move to a legal place; every other start cell stays locked
foreach inst [standard_cells] {
  set name [$inst getName]
  if { [dict exists $start $name] && [[$inst getMaster] getName] != [lindex [dict get $start $name] 0] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
global_route -end_incremental -allow_congestion

# the wires of every net on a changed, new or moved cell are routed again
set rerouted {}
foreach inst [standard_cells] {
  set name [$inst getName]
  set changed 1
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master_name location orientation
    set changed [expr { [[$inst getMaster] getName] != $master_name || [$inst getLocation] != $location
                        || [$inst getOrient] != $orientation }]
    if { $changed && [dict exists $swaps $master_name] && [[$inst getMaster] getName] == [dict get $swaps $master_name]
         && [$inst getLocation] == $location } {
      set changed [expr { [[$inst getMaster] getWidth] != [[$db findMaster $master_name] getWidth] }]
    }
  }
  if { $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
foreach inst [standard_cells] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets routed again: [dict size $rerouted]"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill and supply connections of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# changes against the start, by the kind of change
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present {}
foreach inst [standard_cells] {
  set name [$inst getName]
  dict set present $name 1
  if { ![dict exists $start $name] } {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master_name location orientation
  set master [[$inst getMaster] getName]
  if { [$inst getLocation] != $location || [$inst getOrient] != $orientation } {
    dict incr counts moved
  } elseif { $master != $master_name && !([dict exists $swaps $master_name] && [dict get $swaps $master_name] == $master) } {
    dict incr counts resized
  }
}
dict for {name state} $start {
  if { ![dict exists $present $name] } {
    dict incr counts removed
  }
}
set changed [tcl::mathop::+ {*}[dict values $counts]]
puts [format "eco changes: %s, %d in all, %.2f%% of %d" $counts $changed [expr { 100.0 * $changed / [dict size $start] }] \
  [dict size $start]]

# the flow's final steps take it from here, with the constraints under both names they read
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
