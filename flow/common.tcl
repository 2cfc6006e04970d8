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

# Before the tree the clocks are ideal, so the stages time the skew that the tree will schedule
# (doc/plan.rst, Scheduled skew and Read clock group): the read clock group early, the bank
# read registers within the window after it, and the readout port gate behind its delay cells.
# Without it placement and its repair saw the bank reads 0.33 ns short and worked on paths
# that the tree then closed.
proc schedule_ideal_clocks {} {
  set current [sta::cmd_mode_name]
  foreach mode {func shift} {
    set_mode $mode
    schedule_mode_clocks
  }
  set_mode $current
}

proc schedule_mode_clocks {} {
  set read_clock [expr {-$::env(READ_GROUP_ADVANCE)}]
  foreach pin [get_pins -quiet {u_hist.u_bank*.g_1024.u_sram/A_CLK u_ingest.u_ovl.g_512.u_sram/A_CLK}] {
    set_clock_latency $read_clock $pin
  }
  set read_registers [get_pins -quiet u_hist.g_read*.word*/CLK]
  if {[llength $read_registers] != 192} {
    error "schedule_ideal_clocks: [llength $read_registers] bank read registers, expected 192"
  }
  set_clock_latency -min [expr {$read_clock + $::env(SCHEDULE_READ_MIN)}] $read_registers
  set_clock_latency -max [expr {$read_clock + $::env(SCHEDULE_READ_MAX)}] $read_registers
  set_clock_latency $::env(SCHEDULE_PORT_GATE_LATENCY) [get_pins u_readout.u_gate_port.u_icg/CLK]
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

# Stages after the clock tree read the constraints with propagated clocks. The port delays
# count from the register nearest the mean clock arrival, picked while the constraints are
# read, so a stage that times wires passes the command that gives the timer its parasitics
# to run first. Without wires the fast arrivals were 0.25 to 0.37 ns short, and the pick
# could land 20 ps or more from the mean that sign-off finds on extracted wires.
proc open_stage {{clock_tree_built 0} {parasitics {}}} {
  set ::clock_tree_built $clock_tree_built
  read_libraries
  read_db $::env(STAGE_INPUT)
  set_layer_values
  uplevel #0 $parasitics
  read_modes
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

# Tie cells as repair leaves them drive one pin each. Loads of the same constant are taken
# by the cell or macro they belong to, in rows of the given span, and grouped in row order
# while a group holds at most max_fanout loads and fits a square of that span. Each group
# keeps the tie cell nearest its middle, and its net is frozen, since later design repairs
# would give each load its own tie cell again.
proc share_tie_cells {masters max_fanout span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set loads_by_kind [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $masters} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set row [expr {$y / $span}]
      set order [expr {$row % 2 ? -$x : $x}]
      set load [$iterm getInst]
      set owner [expr {[[$load getMaster] isBlock] ? [$load getName] : "cells"}]
      dict lappend loads_by_kind [list $master $owner] [list $iterm $x $y $inst $output $row $order]
    }
  }

  set groups {}
  dict for {kind loads} $loads_by_kind {
    set group {}
    foreach load [lsort -integer -index 5 [lsort -integer -index 6 $loads]] {
      lassign $load iterm x y
      if {[llength $group] > 0} {
        set fits [expr {[llength $group] < $max_fanout
          && max($x, $right) - min($x, $left) <= $span && max($y, $top) - min($y, $bottom) <= $span}]
        if {!$fits} {
          lappend groups $group
          set group {}
        }
      }
      if {[llength $group] == 0} {
        lassign [list $x $x $y $y] left right bottom top
      }
      lappend group $load
      lassign [list [expr {min($x, $left)}] [expr {max($x, $right)}] [expr {min($y, $bottom)}] [expr {max($y, $top)}]] \
        left right bottom top
    }
    lappend groups $group
  }

  set removed 0
  set shared_nets {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set middle_x [expr {$sum_x / [llength $group]}]
    set middle_y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach load $group {
      lassign [[lindex $load 3] getLocation] tie_x tie_y
      set distance [expr {abs($tie_x - $middle_x) + abs($tie_y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $load
        set best_distance $distance
      }
    }
    lassign $best - - - tie net
    foreach load $group {
      lassign $load iterm - - other_tie other_net
      if {$other_tie eq $tie} continue
      $iterm disconnect
      $iterm connect $net
      if {[llength [$other_net getITerms]] <= 1} {
        odb::dbInst_destroy $other_tie
        odb::dbNet_destroy $other_net
        incr removed
      }
    }
    lappend shared_nets [$net getName]
  }
  set_dont_touch [get_nets $shared_nets]
  puts "tie cells: [llength $groups] kept, $removed removed"
}

# CLOCK NETWORK
# The clock network, from the clock ports through buffers, delay cells and clock gates.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set names [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        set output [$inst findITerm GCLK]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return [dict keys $names]
}

# The read clock group: the six banks' and the overlap buffer's read ports (doc/plan.rst,
# Read clock group).
set read_ports {u_hist.u_bank0.g_1024.u_sram u_hist.u_bank1.g_1024.u_sram u_hist.u_bank2.g_1024.u_sram
  u_hist.u_bank3.g_1024.u_sram u_hist.u_bank4.g_1024.u_sram u_hist.u_bank5.g_1024.u_sram u_ingest.u_ovl.g_512.u_sram}
set read_clock_names [lmap inst $read_ports {string cat $inst /A_CLK}]

# The clk sinks outside the scheduled groups, by the net that drives them: name, arrival.
proc leaf_nets {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_hist.g_read* $name] || [string match u_readout.rd_* $name]} continue
    if {[lsearch -exact $::read_clock_names $name] >= 0} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

# Their mean arrival and spread, as the clock-target check counts them.
proc clock_mean {} {
  set arrivals [concat {*}[dict values [leaf_nets]]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_spread {} {
  set arrivals [concat {*}[dict values [leaf_nets]]]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Leaves more than the window from the mean are evened out: an early leaf gets a buffer on the
# input of its driver, and a late one a larger driver, or a larger driver of the net above
# once its own is the largest. The caller takes the derates off first and gives the timer its
# wires after each round.
proc balance_clock_leaves {window cell prefix parasitics} {
  set added 0
  set spread [clock_spread]
  set size_late 1
  set round 0
  while {$round < 3} {
    incr round
    set mean [clock_mean]
    set early 0
    set late 0
    set inserted {}
    set resized {}
    dict for {net arrivals} [leaf_nets] {
      set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set output [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
      if {$output eq ""} continue
      set driver [get_cells -of_objects $output]
      set master [get_property $driver ref_name]
      if {$average < $mean - $window} {
        set input [expr {[lsearch $::cts_buffers $master] >= 0 ? "A" : "CLK"}]
        incr added
        set buffer [insert_buffer -load_pins [get_pins [get_full_name $driver]/$input] -buffer_cell $cell \
          -buffer_name ${prefix}$added -net_name ${prefix}${added}_clk]
        lappend inserted [get_full_name $buffer]
        incr early
      } elseif {$average > $mean + $window && $size_late} {
        set index [lsearch $::cts_buffers $master]
        if {$index < 0} continue
        if {$master eq [lindex $::cts_buffers end] && [get_pins -quiet [get_full_name $driver]/A] ne ""} {
          set above [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] -filter "direction==output"]
          if {$above eq ""} continue
          set driver [get_cells -of_objects $above]
          set master [get_property $driver ref_name]
          set index [lsearch $::cts_buffers $master]
        }
        if {$index >= 0 && $master ne [lindex $::cts_buffers end]} {
          lappend resized [list [get_full_name $driver] $master]
          replace_cell $driver [lindex $::cts_buffers [expr {$index + 1}]]
          incr late
        } else {
          puts [format "clock balance: leaf %s %.3f ns after the mean, left" $net [expr {$average - $mean}]]
        }
      }
    }
    detailed_placement
    uplevel #0 $parasitics
    set before $spread
    set spread [clock_spread]
    puts [format "clock balance round %d: %d early leaves delayed, %d late drivers sized up, skew outside the groups %.3f ns" \
      $round $early $late $spread]
    if {$early + $late == 0} break

    # Sizing a late leaf's driver up loads the net above it, so a round can spread the leaves
    # further. Such a round is taken back and run again with the early leaves alone, and the
    # balance ends when that spreads them too.
    if {$spread > $before} {
      undo_balance_round $inserted $resized
      incr added -[llength $inserted]
      detailed_placement
      uplevel #0 $parasitics
      set spread [clock_spread]
      puts [format "clock balance round %d taken back: skew outside the groups %.3f ns" $round $spread]
      if {!$size_late || [llength $resized] == 0} break
      set size_late 0
      incr round -1
    }
  }
  return $added
}

proc undo_balance_round {inserted resized} {
  set block [ord::get_db_block]
  foreach entry [lreverse $resized] {
    replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
  }
  foreach name $inserted {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $buffer} continue
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The derates of both modes are taken off for figures of the clock tree itself; read_modes
# brings them back.
proc without_derates {} {
  set current [sta::cmd_mode_name]
  foreach mode {func shift} {
    set_mode $mode
    unset_timing_derate
  }
  set_mode $current
}
