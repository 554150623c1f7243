set block [ord::get_db_block]
set die [$block getDieArea]

# rows in a channel narrower than this get no tap cells, so such channels are closed to cells
set min_channel [ord::microns_to_dbu 14.0]

set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a macro's neighbour on one side is the nearest other macro facing it, or the die edge
set gaps {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set east [$die xMax]
  set west [$die xMin]
  set north [$die yMax]
  set south [$die yMin]
  foreach other $boxes {
    if { $other == $box } {
      continue
    }
    lassign $other u0 v0 u1 v1
    if { $v0 < $y1 && $v1 > $y0 } {
      if { $u0 >= $x1 } { set east [expr { min($east, $u0) }] }
      if { $u1 <= $x0 } { set west [expr { max($west, $u1) }] }
    }
    if { $u0 < $x1 && $u1 > $x0 } {
      if { $v0 >= $y1 } { set north [expr { min($north, $v0) }] }
      if { $v1 <= $y0 } { set south [expr { max($south, $v1) }] }
    }
  }

  dict set gaps [list $x1 $y0 $east $y1] [expr { $east - $x1 }]
  dict set gaps [list $west $y0 $x0 $y1] [expr { $x0 - $west }]
  dict set gaps [list $x0 $y1 $x1 $north] [expr { $north - $y1 }]
  dict set gaps [list $x0 $south $x1 $y0] [expr { $y0 - $south }]
}

# two macros facing each other find the same channel, so each is blocked once
set blocked 0
dict for {gap size} $gaps {
  if { $size > 0 && $size < $min_channel } {
    odb::dbBlockage_create $block {*}$gap
    incr blocked
    puts [format "blockage %.3f %.3f %.3f %.3f" {*}[lmap value $gap { ord::dbu_to_microns $value }]]
  }
}
puts "macro channels blocked: $blocked"
