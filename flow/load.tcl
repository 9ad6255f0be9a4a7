set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# views at the slow corner, and from the clock tree on at the fast corner too
if {[info exists both_corners]} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# a speed grade's own settings, read after the common ones and only for its build folder
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# options that only some routers offer come from the make include's hook file, and are left out without it
proc clock_tree_bounds {skew slew} {
  return {}
}
proc power_pricing {} {
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
