source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)

# ONE CORNER
# Only this corner's libraries are loaded. With several corners in one session the
# model takes the slow corner's clock-to-output delays at the fast corner too, which
# hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
foreach file $lib_files($corner) {
  read_liberty $file
}
read_db $::env(VIEWS_INPUT)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The SDC copy has no set_driving_cell lines, because the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# MODEL
set name psm_$corner_name($corner)
write_timing_model -library_name $name $::env(VIEWS_OUTPUT)/$name.lib
report_worst_slack -max
report_worst_slack -min
