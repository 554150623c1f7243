foreach corner {slow fast} {
  puts "stage timing at $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_clock_latency -scenes $corner
}
report_tns
report_tns -min
report_clock_skew
report_design_area
