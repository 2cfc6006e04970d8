source $::env(TECH_TCL)
set_thread_count $::env(CHECK_THREADS)

foreach file $lib_files(slow) {
  read_liberty $file
}
read_verilog $::env(BLOCK_NETLIST)
link_design psm

# The log between these two lines holds every message of the constraint file.
puts "views_constraints: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "views_constraints: read"

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
puts "views_constraints: clocks [lsort $clocks]"
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_OUTPUT)
puts "views_constraints: endpoints checked"
