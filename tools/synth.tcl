set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold voltage, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
# one module a file: the folder gives every module below the top
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_SOURCES)

# registers stay as written, so that the RTL check and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt

# cell counts by kind, from the flat usage report
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 slvt 0 lvt 0 rvt 0]
set report [open $out_dir/cells.rpt]
foreach line [split [read $report] \n] {
  if { ![regexp {^\s+([0-9]+)\s+[0-9.]+\s+(\S+)$} $line -> count cell] || $cell == "cells" } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt] } {
    dict incr counts macros $count
    continue
  }
  dict incr counts cells $count
  dict incr counts [dict get {L lvt R rvt SL slvt} $vt] $count
  switch -regexp -- $cell {
    {^(DFF|SDF)} { dict incr counts flops $count }
    {^ICG} { dict incr counts clock_gates $count }
    {^BUF} { dict incr counts buffers $count }
    {^INV} { dict incr counts inverters $count }
  }
}
close $report

set summary [open $out_dir/cell_summary.rpt w]
dict for {kind count} $counts {
  puts $summary [format "%-12s %7d" $kind $count]
}
puts $summary [format "%-12s %7.1f%%" slvt_share [expr { 100.0 * [dict get $counts slvt] / max([dict get $counts cells], 1) }]]
close $summary
