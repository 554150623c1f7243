# the router's own layer limit keeps the clock trunk on M6 and M7
foreach trunk_net $trunk_nets {
  set_net_routing -layers M6-M7 [get_nets $trunk_net]
}
