# written by flow/handoff/standalone_sdc.py from tests/cases/handoff/corner.func.sdc and the sign-off run's resolved
# constraints of mode func; for corner FF only, whose reference register each port delay counts from
# the values that sign-off sets for this mode and corner, which these constraints read
set ::env(SIGNOFF_CORNER) FF
set ::SIGNOFF_CORNER FF
create_clock -name core_clk -period 1000 [get_ports core_clk]

# core_clk: port delays count from stage_reg[3]/CLK, as sign-off chose at FF


set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 600 [get_ports -filter "direction == input" {data_in[*]}]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min -5 [get_ports -filter "direction == input" {data_in[*]}]
# hold minima by corner
set ready_min [dict get {SS -40 TT -45 FF -30} $::env(SIGNOFF_CORNER)]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 550 [get_ports -filter "direction == input" {ready}]
set_input_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min $ready_min [get_ports -filter "direction == input" {ready}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 550 [get_ports -filter "direction == output" {valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -min 0 [get_ports -filter "direction == output" {valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {stage_reg[3]/CLK}] -max 400 [get_ports done]
