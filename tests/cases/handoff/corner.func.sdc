create_clock -name core_clk -period 1000 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {ports max min} {
    upvar outside outside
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
# hold minima by corner
set ready_min [dict get {SS -40 TT -45 FF -30} $::env(SIGNOFF_CORNER)]
port_budget ready 550 $ready_min
port_budget valid 550 0
set_output_delay {*}$outside -max 400 [get_ports done]
