set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc macros_of { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != $count } {
    error "macro placement: [llength $found] instances of $master_name, not $count"
  }
  return [lsort $found]
}

proc macro_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# x positions in steps of eight sites, which keep a macro's edge on the placement grid
set x_step [expr { 8 * 0.054 }]
proc on_grid { x step } {
  return [expr { ceil($x / $step - 1e-6) * $step }]
}

# group table at the south-west corner, pins facing east, beside the deal and configuration pins
set table [macros_of fakeram7_256x32 1]
place_macro -macro_name $table -location {0 0} -orientation MY

# node banks in the north-west, facing each other across the walk logic: bank 0 on the west edge with its
# pins east, bank 1 with its pins west; the channel is wide enough for rows with taps
lassign [macro_size fakeram_256x64] bank_width bank_height
lassign [macros_of fakeram_256x64 2] bank0 bank1
set walk_channel $::env(WALK_CHANNEL)
set bank_y [expr { $height - $bank_height }]
set bank1_x [on_grid [expr { $bank_width + $walk_channel }] $x_step]
place_macro -macro_name $bank0 -location [list 0 $bank_y] -orientation MY
place_macro -macro_name $bank1 -location [list $bank1_x $bank_y] -orientation R0

# window macros back to back on the north edge, centred over the free edge east of the banks, each facing
# its own release stream
lassign [macro_size fakeregfile_128x64] window_width window_height
lassign [macros_of fakeregfile_128x64 2] window_west window_east
set free_west [expr { $bank1_x + $bank_width }]
set centre [on_grid [expr { ($free_west + $width) / 2 }] $x_step]
set window_y [expr { $height - $window_height }]
place_macro -macro_name $window_west -location [list [expr { $centre - $window_width }] $window_y] -orientation R0
place_macro -macro_name $window_east -location [list $centre $window_y] -orientation MY

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
