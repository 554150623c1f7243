create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock core_clk -max 400 [get_ports din]
set_input_delay -clock core_clk -min 100 [get_ports din]
set_output_delay -clock core_clk -max 400 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
