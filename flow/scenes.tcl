# Libraries and scenes of the stages from the clock tree on

# Both corners. The macros have one typical view, which is read once and
# serves both corners.
proc read_corner_libraries {} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  foreach lib [lrange $::env(LIBS_FF) 0 end-[llength $::env(MACRO_LIBS)]] {
    read_liberty $lib
  }
}

# A mode's scenes must exist before its constraints are read, or the mean
# clock arrival that the port budgets count from finds no register.
proc define_mode_scenes {mode} {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $::env(LIBS_SS)
  define_scene ${mode}_ff -mode $mode -liberty $::env(LIBS_FF)
}

proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# The cells that no step may use, and those that no step may change
proc keep_cells {} {
  set_dont_use $::env(PLACE_DONT_USE)
  foreach pattern $::env(PLACE_DONT_TOUCH) {
    set_dont_touch [get_cells $pattern]
  }
}
