set_input_delay 0.600000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {stage_reg[3]/CLK}] [get_ports {data_in[0]}]
set_input_delay -0.005000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {stage_reg[4]/CLK}] [get_ports {data_in[0]}]
