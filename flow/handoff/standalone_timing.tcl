# the libraries' own warning on timing groups from output pins
suppress_msg 1212

if {[catch {
  foreach library $::env(TIMING_LIBS) { read_liberty $library }
  read_verilog $::env(TIMING_NETLIST)
  link_design $::env(TIMING_TOP)
  read_spef $::env(TIMING_SPEF)

  puts "reading $::env(TIMING_SDC)"
  read_sdc $::env(TIMING_SDC)

  # analysis settings that sign-off applies beside the constraints
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  source $::env(TIMING_ANNOTATION)
  puts "unannotated loaded drivers: [llength [unannotated_loaded_drivers]]"

  puts "worst setup ps: [format %.4f [worst_slack -max]]"
  puts "worst hold ps: [format %.4f [worst_slack -min]]"
  report_checks -path_delay max -digits 4 -format full_clock_expanded
  report_checks -path_delay min -digits 4 -format full_clock_expanded
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
