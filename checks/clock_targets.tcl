source $::env(TECH_TCL)
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CORNER)

# One corner a session, so every arrival below belongs to that corner alone.
define_corners $corner
foreach file $lib_files($corner) {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layer_values

# Insertion delay and skew are figures of the tree itself, so the OCV derates of the constraints are taken off.
unset_timing_derate

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# CLOCK PINS
# Register and macro clock pins are the sinks; clock gates are inner nodes of the tree.
set table [open $::env(CHECK_OUTPUT) w]
puts $table "clock\tsinks\tlatency_min_ns\tlatency_mean_ns\tlatency_max_ns\tskew_ns"
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact [lmap pattern $::env(SCHEDULED_SINKS) {string match $pattern $name}] 1] >= 0} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "clock $clock reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $table [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  set clock_mean($clock) $mean
}
close $table

# SCHEDULED SKEW
# Each group of sinks is clocked on purpose after its reference: a pin, or "mean", the mean
# arrival of the other clk registers above. The earliest and latest arrival in the group are
# counted from the reference.
set table [open $::env(CHECK_SCHEDULED) w]
puts $table "group\tsinks\tearliest_ns\tlatest_ns"
foreach {group sinks reference} $::env(SCHEDULED_GROUPS) {
  if {$reference eq "mean"} {
    set reference_arrival $clock_mean(clk)
  } else {
    set reference_arrival [get_property [get_pins $reference] arrival_max_rise]
  }
  set arrivals {}
  foreach pin [get_pins $sinks] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $reference_arrival}]
  }
  if {[llength $arrivals] == 0} {
    error "scheduled group $group has no sink"
  }
  set arrivals [lsort -real $arrivals]
  puts $table [format "%s\t%d\t%.4f\t%.4f" $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $table
