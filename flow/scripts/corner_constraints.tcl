# The partition's hold minima differ by corner, and sign-off reads the constraints once for each corner with the
# corner in SIGNOFF_CORNER. The flow's scenes come from its corner list under one mode, so that mode takes the fast
# corner's constraints, and the slow corner gets a second scene under a mode of its own. The flow's first slow scene
# is still timed, and its minima are the fast corner's, which are never below the slow corner's own, so it never
# binds a hold repair that the second one doesn't.
proc read_corner_constraints { sdc propagated } {
  set_mode func_fast
  foreach {mode corner} {func_fast FF func_slow SS} {
    set_mode $mode
    if { $mode == "func_slow" } {
      define_scene slow -mode func_slow -liberty $::env(SLOW_LIB_FILES)
    }
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc -mode $mode $sdc
    if { $propagated } {
      set_propagated_clock [all_clocks]
    }
  }
  unset ::env(SIGNOFF_CORNER)
  set_scene fast
}

# sign-off's name of a flow corner, for sessions that time one corner
proc signoff_corner { corner } {
  dict get {slow SS typical TT fast FF} $corner
}
