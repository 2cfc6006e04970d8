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

# The functional mode holds scan_en at 0, so the shift mode is timed beside it in scenes of
# its own. Hold repair then covers the scan paths and the reset ports that shift releases.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty $::lib_files(slow)
    define_scene shift_fast -mode shift -liberty $::lib_files(fast)
  }
}

# Both modes hold scan_mode and scan_en constant, so the timer gives their nets no slew
# and design-rule repair leaves them alone, while sign-off judges their slew as wires that
# switch. Repair therefore runs with the functional mode's case analysis lifted.
proc repair_design_all_nets {args} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Stages after the clock tree read the constraints with propagated clocks.
proc open_stage {{clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_modes
  set_layer_values
  set_dont_use $::dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)/psm.odb
  write_def $::env(STAGE_OUTPUT)/psm.def
}

# The worst endpoints of one scene and check, one a line: endpoint, slack in ns, startpoint.
proc write_endpoints {file scene delay count} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  set channel [open $file w]
  foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
    puts $channel [join $row \t]
  }
  close $channel
}
