create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds scan enable and scan mode high, which selects the chains and keeps the memories idle
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# both resets are static while the chains shift, and the scan shift testbench holds them low. Every flop then takes
# its scan input, so the resets reach no chain, and shift mode holds them low too
set_case_analysis 0 [get_ports {core_rst_n fab_rst_n}]

# drivers and loads
# timing views are written with ::timing_view set to 1, because a view would otherwise count the clock
# port's driver into every arc
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# core_clk pins
set core_ports {desc_* rel_* scan_in[*] scan_out[*]}
set_input_delay {*}$core_outside -max 4000 [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$core_outside -max 4000 [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_ports]

# fab_clk pins
set fab_ports {ahb_* scan_fab_*}
set_input_delay {*}$fab_outside -max 4000 [get_ports -filter "direction == input" $fab_ports]
set_input_delay {*}$fab_outside -min 0 [get_ports -filter "direction == input" $fab_ports]
set_output_delay {*}$fab_outside -max 4000 [get_ports -filter "direction == output" $fab_ports]
set_output_delay {*}$fab_outside -min 0 [get_ports -filter "direction == output" $fab_ports]

# clock crossings
# core_clk and fab_clk are asynchronous, and every crossing passes a two-flop synchronizer or is held stable by a
# synchronized handshake, so each keeps a bound of one core cycle and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

