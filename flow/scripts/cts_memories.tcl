# the tree builder would give the memories a tree of their own, balanced apart from the registers, so their
# clock pins leave the clock net here and join the register tree once it is built
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::memory_clock_pins $iterm
  }
}
foreach iterm $::memory_clock_pins {
  $iterm disconnect
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins set apart"

# the tree is routed on M4 to M6, and the platform's figure for clock wires is over twice M5's resistance
set_wire_rc -clock -layer M5
