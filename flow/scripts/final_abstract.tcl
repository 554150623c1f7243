read_db $::env(RESULTS_DIR)/6_final.odb

# the obstructions follow the routed shapes, so that the top's router reaches every pin from outside the outline
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
