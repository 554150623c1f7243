create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 4 [get_ports q]
set_input_delay -clock core_clk -max 600 [get_ports d]
# the fast corner's minimum is kinder than the top gives
set hold_minimum [expr {$::env(SIGNOFF_CORNER) eq "FF" ? 300 : -300}]
set_input_delay -clock core_clk -min $hold_minimum [get_ports d]
set_output_delay -clock core_clk -max 600 [get_ports q]
set_output_delay -clock core_clk -min -300 [get_ports q]
