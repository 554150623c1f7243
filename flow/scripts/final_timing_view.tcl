source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the constraints leave out the clock port's driving cell for a timing view, and count port budgets from the
# built tree
set ::timing_view 1
set ::clock_tree_built 1
source [file dirname [info script]]/corner_constraints.tcl
set ::env(SIGNOFF_CORNER) [signoff_corner $::env(CORNERS)]
read_sdc $::env(SDC_FILE)
# the view keeps the scan arcs, so that the top can time its chains through the partition in shift mode; the top
# holds scan_en and scan_mode by case analysis in each of its modes
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
# sign-off's extraction of the same layout, where given: the router's own has about a tenth more capacitance,
# which made the view's outputs up to 16 ps slower than flat timing
if { [info exists ::env(TIMING_VIEW_SPEF)] } {
  read_spef $::env(TIMING_VIEW_SPEF)

  # a loaded net missing from that extraction would be timed with no wire at all, so no view is written
  source [file dirname [info script]]/parasitic_annotation.tcl
  set unannotated [unannotated_loaded_drivers]
  if { [llength $unannotated] } {
    error "[llength $unannotated] loaded nets have no parasitics in $::env(TIMING_VIEW_SPEF), first at [lindex $unannotated 0]"
  }
  puts "timing view: every loaded net is annotated from $::env(TIMING_VIEW_SPEF)"
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
if { [info exists ::env(TIMING_VIEW_TCL)] } {
  source $::env(TIMING_VIEW_TCL)
}
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
