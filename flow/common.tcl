source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::lib_files($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Stages after the clock tree read the constraints with propagated clocks.
proc open_stage {{clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_sdc $::env(SDC_FILE)
  set_layer_values
  set_dont_use $::dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)/psm.odb
  write_def $::env(STAGE_OUTPUT)/psm.def
}
