create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds scan enable and scan mode low, which selects the data input of every scan flop
# and lets the memories run
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# descriptor interface
set descriptor_ports {desc_*}
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" $descriptor_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $descriptor_ports]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" $descriptor_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $descriptor_ports]

# release streams
set release_ports {rel_*}
set_input_delay {*}$core_outside -max 550 [get_ports -filter "direction == input" $release_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $release_ports]
set_output_delay {*}$core_outside -max 550 [get_ports -filter "direction == output" $release_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $release_ports]

# ahb slave
set ahb_ports {ahb_*}
set_input_delay {*}$fab_outside -max 1800 [get_ports -filter "direction == input" $ahb_ports]
set_input_delay {*}$fab_outside -min 0 [get_ports -filter "direction == input" $ahb_ports]
set_output_delay {*}$fab_outside -max 1800 [get_ports -filter "direction == output" $ahb_ports]
set_output_delay {*}$fab_outside -min 0 [get_ports -filter "direction == output" $ahb_ports]

# scan chains
# the chains carry nothing in functional mode, and their pins take the budget of the other interface on their clock
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
# the scan outputs carry data only in shift mode, and the specification gives them no functional budget;
# they end the partitions' chains 400 um from the west edge, so they keep 100 ps outside in this mode
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$fab_outside -max 1800 [get_ports scan_fab_in]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_fab_in]
set_output_delay {*}$fab_outside -max 1800 [get_ports scan_fab_out]
set_output_delay {*}$fab_outside -min 0 [get_ports scan_fab_out]

# clock crossings
# core_clk and fab_clk are asynchronous, and every crossing passes a two-flop synchronizer or is held stable by a
# synchronized handshake, so each keeps a bound of one core cycle and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core reset
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# core_rst_n is asynchronous, so every path from it is bounded like a crossing, with no hold check. It reaches its
# two-flop synchronizer and the gates that hold desc_ready and rel_valid low while the pin is low. The bound on those
# gates includes the output delay, which leaves them 600 and 450 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric reset
# fab_rst_n is asynchronous. It is given 100 ps from the mean fab_clk arrival so that the gate that pulls
# ahb_hreadyout low from its rise is timed against the AHB output budget, which leaves that gate 2070 ps. A 1 ns
# maximum delay can't bound the gate, because it would include the 1800 ps output delay.
set_input_delay {*}$fab_outside -max 100 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
# no register but the first stages of the pin's two-flop synchronizers, one in each clock domain, samples fab_rst_n,
# so those paths are bounded like a crossing and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports fab_rst_n] -to [all_registers -data_pins]
