source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)

foreach file $lib_files(slow) {
  read_liberty $file
}
read_db $::env(VIEWS_INPUT)
read_spef $::env(VIEW_SPEF)

# The port budgets refer to the register nearest the mean clock arrival, which the
# constraints pick from the built tree at the slow corner with maximum RC.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -map_hpins $::env(VIEWS_OUTPUT)/psm_$::env(VIEW_MODE).sdc
