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

# port budgets outside the partition, max and min, from what the top's side of each port takes in the
# assembled cluster (wire, port buffer, the top's logic and the clock offset between the levels) plus an
# allowance of 20 ps on the maximum and 5 ps on the minimum. A maximum never falls below half the cycle, and a
# minimum never rises above zero. The top's clock reaches the partitions earlier against its launch at SS than
# at FF, so each corner that sign-off times has its own minimum. Without a corner (synthesis, the router's early
# stages) the minima are those of FF, where hold binds.
set budget_corner FF
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set budget_corner $::env(SIGNOFF_CORNER)
}
proc port_budget {ports max minima} {
    upvar outside outside budget_corner corner
    if {[llength $minima] == 1} {
        set min $minima
    } else {
        set min [dict get $minima $corner]
    }
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $max $port
            set_input_delay {*}$outside -min $min $port
        } else {
            set_output_delay {*}$outside -max $max $port
            set_output_delay {*}$outside -min $min $port
        }
    }
}

# descriptors and table writes from the dispatcher and the configuration bridge
port_budget {deal_desc[*]} 740 0
port_budget {deal_seq[*]} 610 0
port_budget deal_valid 500 0
port_budget {cfg_index[*]} 680 0
port_budget {cfg_wdata[*]} 720 -5
port_budget cfg_table 660 0
port_budget cfg_valid 670 0
port_budget cfg_write 650 0
port_budget {cfg_rdata[*]} 500 -55
port_budget cfg_rvalid 500 0
port_budget {cfg_error[*]} 740 0
port_budget cfg_init_done 610 0

# queue image and grants of the allocator
port_budget {push_dest[*]} 750 0
port_budget push_valid 720 0
port_budget {grant_dest[*]} 500 0
port_budget grant_valid 500 0

# crossbar flits
port_budget {xo_flit[*]} 800 0
port_budget xo_valid 740 0
port_budget {xi_flit[*]} 540 0
port_budget xi_valid 500 0

# notices and retire pointers
port_budget {note_out_seq[*]} 500 -25
port_budget note_out_valid 700 -5
port_budget {note_in_seq[*]} 720 0
port_budget {note_in_valid[*]} 670 0
port_budget {retire_ptr[*]} 600 -15

# reset and scan
port_budget rst_n 500 0
port_budget {scan_in[*]} 750 0
port_budget {scan_en scan_mode} 500 0
port_budget {scan_out[*]} 500 0

# release streams
# the top's two hold buffers on rel_ready (56 ps at SS, 22 ps at FF in runs T9 and E2) are left out of its
# budget, because its minimum now asks for that hold delay on the short branches inside the partition
port_budget {rel0_ready rel1_ready} 590 {SS -60 TT -50 FF -45}
port_budget {rel0_data[*] rel1_data[*]} 650 0
port_budget {rel0_valid rel1_valid} 680 0
