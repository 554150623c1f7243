read_db $::env(RESULTS_DIR)/6_final.odb

# cells without logic are left out of the netlist for simulation and timing, and kept in the one for LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).pg.v
