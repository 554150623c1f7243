source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the level's constraints as its sign-off reads them, on sign-off's extraction of one corner
set ::clock_tree_built 1
source [file dirname [info script]]/corner_constraints.tcl
set ::env(SIGNOFF_CORNER) [signoff_corner $::env(CORNERS)]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TIMING_VIEW_SPEF)
source [file dirname [info script]]/parasitic_annotation.tcl
set unannotated [unannotated_loaded_drivers]
if { [llength $unannotated] } {
  error "[llength $unannotated] loaded nets have no parasitics in $::env(TIMING_VIEW_SPEF), first at [lindex $unannotated 0]"
}
set_propagated_clock [all_clocks]
if { [info exists ::env(TIMING_VIEW_TCL)] } {
  source $::env(TIMING_VIEW_TCL)
}

# worst setup and hold slack at each port, which the top's layout adds to the partition's arcs
# (flow/scripts/budget_view.py)
set corner $::env(CORNERS)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set table [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.slack.tsv w]
puts $table "# port, direction, worst setup and hold slack (ps) under the level's constraints, corner $corner"
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports || [get_property $port direction] ni {input output}} continue
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend values [expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.2f $value]}]
  }
  puts $table [join [concat [list [get_full_name $port] [get_property $port direction]] $values] \t]
}
close $table
puts "port slack: [llength [get_ports *]] ports written for corner $corner"
