source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures {}

# constraints that match nothing
with_output_to_variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages \n] {
  if { [regexp -nocase {not found|matched no|no .* matched|unknown} $line] } {
    lappend failures "constraint: $line"
  }
}

# unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable setup_messages {check_setup -verbose}
foreach line [split $setup_messages \n] {
  if { [regexp -nocase {unconstrained|unclocked|no clock|multiple clock|loop} $line] } {
    lappend failures "timing: $line"
  }
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  lappend failures "macro: none found"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro: $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
      if { $unconnected <= 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "supply: $unconnected supply pins unconnected in all"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] placed design checks failed"
}
puts "placed design checks: constraints, endpoints, [llength $macros] macros and supply pins pass"
