create_clock -name core_clk -period 1000 [get_ports core_clk]

# the clock port keeps its driving cell, which the view then counts into every arc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports q]
