# the flow's floorplan step resizes cells before any barred list is read, so it is read here
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# cell area as it will be after the scan swap
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQNx([0-9])_} [$master getName] {SDFHx\1_} twin_name] } {
    set master [$db findMaster $twin_name]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# height from the macros on the west edge, in steps of eight rows that keep macros flush with the north edge on M4 tracks
set y_step [expr { 8 * $row_height }]
set height [expr { int(ceil([ord::microns_to_dbu $::env(OUTLINE_HEIGHT)] / double($y_step))) * $y_step }]
set rows [expr { $height / $row_height }]

# about six taps a row, end caps included, as the macros cut the rows in this floorplan
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { 6.0 * $rows * [$tap getWidth] * [$tap getHeight] }]

# the width gives the utilization, in steps of eight sites so that the outline stays on the M3 and M5 tracks
set x_step [expr { 8 * $site_width }]
set used_area [expr { $cell_area + $macro_area + $tap_area }]
set core_area [expr { $used_area * 100.0 / $::env(OUTLINE_UTILIZATION) }]
set width [expr { int(ceil($core_area / $height / $x_step)) * $x_step }]
# a released outline is held, so that the top's die, spine and channels stay as they were signed off
if { [info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) != "" } {
  set width [expr { int(round([ord::microns_to_dbu $::env(OUTLINE_WIDTH)] / double($x_step))) * $x_step }]
}

set width_um [ord::dbu_to_microns $width]
set height_um [ord::dbu_to_microns $height]
set ::env(DIE_AREA) "0 0 $width_um $height_um"
set ::env(CORE_AREA) $::env(DIE_AREA)

set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
puts [format "outline %.3f x %.3f um: cells %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $width_um $height_um [expr { $cell_area / $dbu2 }] [expr { $macro_area / $dbu2 }] [expr { $tap_area / $dbu2 }] \
  [expr { 100.0 * $used_area / (double($width) * $height) }]]
