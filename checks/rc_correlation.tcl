foreach library $::env(RC_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RC_DATABASE)

# sign-off's resolved constraints are written in ns, the libraries in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(RC_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
foreach variable {sta_recovery_removal_checks_enabled sta_gated_clock_checks_enabled} {
  catch { set ::$variable 1 }
}

# parasitics
set started [clock seconds]
if { $::env(RC_SOURCE) == "estimate" } {
  source $::env(RC_LAYER_RC)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(RC_THREADS)
  global_route -congestion_iterations 30 -allow_congestion
  if { [info exists ::env(RC_SPEF_OUT)] } {
    estimate_parasitics -global_routing -spef_file $::env(RC_SPEF_OUT)
  } else {
    estimate_parasitics -global_routing
  }
} else {
  read_spef $::env(RC_SPEF)
}
puts "rc parasitics: $::env(RC_SOURCE) in [expr { [clock seconds] - $started }] s"

# every endpoint of both sides, worst path each
set handle [open $::env(RC_ENDPOINTS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $handle [join [list $side [$end check_role] [format %.3f [expr { [$end slack] * 1e12 }]] \
      [format %.3f [expr { [$end data_arrival_time] * 1e12 }]] [format %.3f [expr { [$end data_required_time] * 1e12 }]] \
      [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $handle [join [list worst $side [format %.3f [expr { [sta::worst_slack_cmd $side] * 1e12 }]]] \t]
}
close $handle
puts "rc endpoints written"
