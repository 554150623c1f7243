create_clock -name core_clk -period 1000 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {d}]
set_load 4 [get_ports q]
