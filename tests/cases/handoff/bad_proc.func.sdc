create_clock -name core_clk -period 1000 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]


port_budget {data_in[*]} 600 -5
port_budget {ready valid} 550 0
set_output_delay {*}$outside -max 400 [get_ports done]
