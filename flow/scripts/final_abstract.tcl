read_db $::env(RESULTS_DIR)/6_final.odb

# the keep-outs along the pin edges steered the partition's own router, and the top may route there
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# the obstructions follow the routed shapes, so that the top's router reaches every pin from outside the outline
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
