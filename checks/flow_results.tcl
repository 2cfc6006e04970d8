source $::env(TECH_TCL)
set_thread_count $::env(CHECK_THREADS)
set out $::env(CHECK_OUTPUT)
set endpoint_count $::env(ENDPOINT_COUNT)

# FINAL DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach file $lib_files($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layer_values
if {[info exists ::env(RC_OVERRIDE)] && $::env(RC_OVERRIDE) ne ""} {
  source $::env(RC_OVERRIDE)
  set_layer_values
}

set clock_nets [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

# GLOBAL-ROUTE ESTIMATE
# The guides that global routing saved in the database are priced again with the flow's layer values.
estimate_parasitics -global_routing -spef_file $out/estimate.spef

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $endpoint_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set estimated {}
foreach path $paths {
  lappend estimated [list [endpoint_name $path] [get_property $path slack]]
}
set estimated [lrange [lsort -real -index 1 $estimated] 0 [expr {$endpoint_count - 1}]]

# EXTRACTION
set_extraction_cuts
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/extracted.spef
read_spef $out/extracted.spef

set table [open $out/endpoints.tsv w]
puts $table "endpoint\testimate_slack_ns\textracted_slack_ns"
foreach entry $estimated {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin -endpoint_path_count 1]
  set extracted [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $table "$name\t$slack\t$extracted"
}
close $table

# SIGN-OFF SLACK
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] {
  lappend worst [list [endpoint_name $path] [get_property $path slack]]
}
set summary [open $out/signoff_slack.txt w]
puts $summary [join [lindex [lsort -real -index 1 $worst] 0] \t]
close $summary
