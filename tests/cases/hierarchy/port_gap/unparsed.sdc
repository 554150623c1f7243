current_design mre_cluster
create_clock -name core_clk -period 1.000000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.030000 core_clk
set_clock_uncertainty -hold 0.010000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_part0/capture/CLK}] [get_ports {din}]
set_input_delay 0.400000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_part0/capture/CLK}] [get_ports {din}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_part0/capture/CLK}] [get_ports {dout}]
set_output_delay 0.400000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_part0/capture/CLK}] [get_ports {dout}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {din}]
set_load -pin_load 4.000000 [get_ports {dout}]
set_disable_timing [get_cells {launch}]
