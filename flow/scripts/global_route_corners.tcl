# the repair after global routing reads each corner's own hold minima, with the reference pins of the port
# budgets taken on the placement's estimate, as after the clock tree
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_constraints.tcl]
read_corner_constraints $::env(CONSTRAINTS_FILE) 1
