create_clock -name core_clk -period 1000 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# hold minima by corner, given in the call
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

port_budget {data_in[*]} 600 -5
port_budget ready 550 {SS -60 TT -50 FF -45}
port_budget valid 550 0
set_output_delay {*}$outside -max 400 [get_ports done]
