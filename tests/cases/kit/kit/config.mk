export PLATFORM = asap7
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS += SDF* ICG*
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
