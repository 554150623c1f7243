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
set supply [dict get {SS 0.63 FF 0.77} $::env(SIGNOFF_VOLTAGE)]
port_budget {ready valid} 550 0
set_output_delay {*}$outside -max 400 [get_ports done]
