create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories come with a typical view only, so they are derated 10% each way
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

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
set outside [at_mean_arrival core_clk]

# spine edge
set spine_ports {rst_n deal_* cfg_* push_* grant_* xo_* xi_* note_* retire_* scan_*}
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" $spine_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $spine_ports]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" $spine_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $spine_ports]

# release edge
# these ports take the top's 550 ps plus the top's wire to the die edge. The release edge lies 2 um inside the die and
# the top's pins may sit up to 8 um aside, so the wire is at most 10 um, or 1.7 fF and 0.3 kohm. That costs an x2
# driver about 5 ps at SS, and 10 ps is added.
set release_ports {rel0_* rel1_*}
set_input_delay {*}$outside -max 560 [get_ports -filter "direction == input" $release_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $release_ports]
set_output_delay {*}$outside -max 560 [get_ports -filter "direction == output" $release_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $release_ports]

# deliberate fault: a port that the partition does not have
set_false_path -from [get_ports no_such_port]
