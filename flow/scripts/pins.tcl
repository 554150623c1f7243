set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set centre [expr { $width / 2 }]

# supply pins on M6 alone, where the top's straps land on them, because the router also makes pins of
# every supply shape that meets the outline
set supply_layer [$tech findLayer M6]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $supply_layer } {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { [llength $kept] == 0 } {
    error "pins: $net_name has no pin on M6"
  }
  foreach rect $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $supply_layer {*}$rect
    $bpin setPlacementStatus FIRM
  }
}

# spine edge (south) west to east, core_clk at its centre, and release edge (north)
set south_west {deal_valid deal_desc deal_seq cfg_valid cfg_write cfg_table cfg_index cfg_wdata
  cfg_rdata cfg_rvalid cfg_init_done cfg_error rst_n}
set south_east {push_valid push_dest grant_valid grant_dest xo_valid xo_flit xi_valid xi_flit
  note_out_valid note_out_seq note_in_valid note_in_seq retire_ptr scan_en scan_mode scan_in scan_out}
set north_west {rel0_valid rel0_ready rel0_data}
set north_east {rel1_valid rel1_ready rel1_data}

set pin_layer [$tech findLayer M5]
set clearance [ord::microns_to_dbu 1.0]

proc bits_of { bases } {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { $name == $base } {
        lappend bits [list -1 $name]
      } elseif { [regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem == $base } {
        lappend bits [list $index $name]
      }
    }
    if { [llength $bits] == 0 } {
      error "pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# tracks along one edge, a micron clear of macros and two tracks clear of straps that come within a micron of it
proc free_tracks { layer edge_y low high } {
  set block [ord::get_db_block]
  set pitch [$layer getPitch]
  set clearance [ord::microns_to_dbu 1.0]
  set closed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [$box yMin] <= $edge_y && [$box yMax] >= $edge_y } {
      lappend closed [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] == $layer && [$wire yMin] <= $edge_y + $clearance
             && [$wire yMax] >= $edge_y - $clearance } {
          lappend closed [list [expr { [$wire xMin] - 2 * $pitch }] [expr { [$wire xMax] + 2 * $pitch }]]
        }
      }
    }
  }
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if { $x < $low || $x > $high } {
      continue
    }
    set free 1
    foreach span $closed {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend tracks $x
    }
  }
  return $tracks
}

# a pin only snaps to the edge, and the position is checked after, so the note for each pin is left out
suppress_message PPL 70

# pins reach 0.3 um into the outline, so that the top's router finds via access on every one of them
proc place_on_track { name layer x edge_y } {
  place_pin -pin_name $name -layer [$layer getName] -pin_size {0.024 0.3} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $edge_y]]
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  if { ([$box xMin] + [$box xMax]) / 2 != $x } {
    error "pins: $name went to [ord::dbu_to_microns [$box xMin]] um, not [ord::dbu_to_microns $x] um"
  }
}

# pins spread evenly over the free tracks of their stretch, in list order, at least two tracks apart
proc spread_pins { names layer edge_y low high } {
  set tracks [free_tracks $layer $edge_y $low $high]
  set count [llength $names]
  set slots [llength $tracks]
  if { $slots < 2 * $count } {
    error "pins: $count pins need more than $slots free tracks between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
  }
  set step [expr { double($slots - 1) / max($count - 1, 1) }]
  set index 0
  foreach name $names {
    place_on_track $name $layer [lindex $tracks [expr { int(round($index * $step)) }]] $edge_y
    incr index
  }
}

set clock_track {}
foreach x [free_tracks $pin_layer 0 0 $width] {
  if { $clock_track == {} || abs($x - $centre) < abs($clock_track - $centre) } {
    set clock_track $x
  }
}
place_on_track core_clk $pin_layer $clock_track 0

spread_pins [bits_of $south_west] $pin_layer 0 0 [expr { $clock_track - $clearance }]
spread_pins [bits_of $south_east] $pin_layer 0 [expr { $clock_track + $clearance }] $width
# release streams split where the two window macros meet, and keep east of the node banks, whose walk
# channel the release logic never uses
set window_west $width
set window_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set window_west [expr { min($window_west, [[$inst getBBox] xMin]) }]
    set window_east [expr { max($window_east, [[$inst getBBox] xMax]) }]
  }
}
set release_west 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMax] == $height && [$box xMax] < $window_west } {
    set release_west [expr { max($release_west, [$box xMax]) }]
  }
}
set windows_centre [expr { ($window_west + $window_east) / 2 }]
spread_pins [bits_of $north_west] $pin_layer $height $release_west $windows_centre
spread_pins [bits_of $north_east] $pin_layer $height $windows_centre $width

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

# the partition's own wires keep off M4 and M6 in front of each pin, so that the top reaches every pin by a via from
# either layer without meeting them
set depth [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu 0.15]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  if { [$box yMin] == 0 } {
    set y0 0
    set y1 $depth
  } else {
    set y0 [expr { $height - $depth }]
    set y1 $height
  }
  foreach layer_name {M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  }
}
