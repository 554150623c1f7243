create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk: port delays count from stage_reg[3]/CLK
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 850 [get_ports -filter "direction == input" {data_in[*]}]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min 35 [get_ports -filter "direction == input" {data_in[*]}]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 850 [get_ports -filter "direction == input" {ready}]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min 40 [get_ports -filter "direction == input" {ready}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 700 [get_ports -filter "direction == output" {valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min 0 [get_ports -filter "direction == output" {valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 650 [get_ports finished]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min 0 [get_ports finished]
