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

# node banks on the west edge, bank 0 south and bank 1 north, pins facing east
set bank_height [lindex [macro_size fakeram_256x64] 1]
lassign [macros_of fakeram_256x64 2] bank_south bank_north
place_macro -macro_name $bank_south -location {0 0} -orientation MY
place_macro -macro_name $bank_north -location [list 0 [expr { $height - $bank_height }]] -orientation MY

# group table on the east edge at the south, pins facing west
set table_width [lindex [macro_size fakeram7_256x32] 0]
set table [macros_of fakeram7_256x32 1]
place_macro -macro_name $table -location [list [expr { $width - $table_width }] 0] -orientation R0

# window macros back to back at the centre of the north edge, each facing its own release stream
lassign [macro_size fakeregfile_128x64] window_width window_height
lassign [macros_of fakeregfile_128x64 2] window_west window_east
set centre [expr { $width / 2 }]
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
