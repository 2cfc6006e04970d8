source $::env(FLOW_DIR)/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# Leaf clusters stay at eight sinks because the kit's fanout limit of 8 binds clock nets too.
# No distance between buffers is given: at 151 um it strung the trunks into chains of
# single buffers, 15 to 16 levels deep across the die.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again on the built
# tree, once its wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
estimate_parasitics -placement

# SCHEDULED SKEW
# The bank read registers and the readout port gate are clocked late on purpose (doc/plan.rst,
# speed grade of 122.88 MHz). A delay cell goes between each bank's read gate and its subtree,
# with trim cells where the registers sit closer to A_CLK than placement timed them. rd_ready
# has 1.54 ns inside the block, so the port gate's clock pin waits behind delay cells, which
# the port flops behind it follow.
set block [ord::get_db_block]
set skew_min $::env(SKEW_MIN)
set skew_max $::env(SKEW_MAX)
set skew_port_max $::env(SKEW_PORT_MAX)

proc bank_skew {bank} {
  set bank_clock [get_property [get_pins u_hist.u_bank$bank.g_1024.u_sram/A_CLK] arrival_max_rise]
  set arrivals {}
  foreach pin [get_pins "u_hist.g_read\\\[$bank\\\].word*/CLK"] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $bank_clock}]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

proc delay_read_clock {bank cell name} {
  set gate [[ord::get_db_block] findInst "u_hist.g_read\[$bank\].u_gate.u_icg"]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name $name -net_name ${name}_clk \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A read port's A_CLK leaves its leaf buffer for the net that feeds that buffer, one level up.
# A leaf buffer left with no load is taken out.
proc advance_read_clock {inst} {
  set block [ord::get_db_block]
  set pin [[$block findInst $inst] findITerm A_CLK]
  set leaf [$pin getNet]
  set driver ""
  set loads 0
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "advance_read_clock: $inst/A_CLK is not driven by a tree buffer"
  }
  set input [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  if {$loads == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}


set banks {0 1 2 3 4 5}
foreach bank $banks {
  delay_read_clock $bank $::env(SKEW_CELL) skew_bank$bank
}

# Each cell of PORT_GATE_CELLS goes in front of the port gate's clock pin, the first nearest
# the tree.
set index 0
foreach cell $::env(PORT_GATE_CELLS) {
  insert_buffer -load_pins [get_pins u_readout.u_gate_port.u_icg/CLK] -buffer_cell $cell \
    -buffer_name skew_port_gate$index -net_name skew_port_gate${index}_clk
  incr index
}
detailed_placement
estimate_parasitics -placement

# CLOCK NET SLEW
# The tree builder meets its slew aim on its own wire estimates. On the placement estimates
# some leaf nets of the clock gates, which span up to 1 mm, and the nets that the schedule
# changed read up to 0.22 ns at the slow corner. The sinks are held to CTS_MAX_SLEW and every
# other input on a clock net, the trunk's buffers, delay cells and clock gates, to
# CTS_TRUNK_SLEW (doc/plan.rst, Clock trunk and balance).
# Clock nets over an aim, at their sinks (registers, clock gates and macro clock pins) or at
# every input on them.
proc clock_nets_over {aim {pins sinks}} {
  set over {}
  foreach name [clock_nets] {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      if {$pins eq "sinks" && [get_property $pin lib_pin_name] ni {CLK A_CLK B_CLK}} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $aim} { lappend over [list $name $worst] }
  }
  return $over
}

# A clone of a net's driver takes the given loads, and keeps their level of the tree. It
# stands beside the driver (at) or halfway to its loads, which shares the wire between the net
# above and its own.
proc clone_driver_for {net_name terms at} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  incr ::clones
  set clone [odb::dbInst_create $block [$driver getMaster] "clkbuf_clone_$::clones"]
  set clone_net [odb::dbNet_create $block "clknet_clone_$::clones"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $clone_net
  }
  lassign [$driver getLocation] x y
  if {$at ne "driver"} {
    set x [expr {($x + $sum_x / [llength $terms]) / 2}]
    set y [expr {($y + $sum_y / [llength $terms]) / 2}]
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return [$clone getName]
}

# Half of the loads, split along the net's longer side, go to a clone of its driver.
proc clone_driver {net_name} {
  set loads {}
  foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    lappend loads [list $term $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
  return [clone_driver_for $net_name [lmap load $half {lindex $load 0}] loads]
}


# A net whose driver cannot grow or be copied gets a repeater: beside a delay cell or clock
# gate, whose output is weak, and halfway to its loads behind the largest buffer. It adds a
# level to the branch below, which the balance evens out.
proc repeat_clock_net {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { lappend loads $term }
  }
  lassign [$driver getLocation] driver_x driver_y
  set load_x 0
  set load_y 0
  foreach term $loads {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    incr load_x [expr {$x / [llength $loads]}]
    incr load_y [expr {$y / [llength $loads]}]
  }
  if {[lsearch $::cts_buffers [[$driver getMaster] getName]] < 0} {
    lassign [list $driver_x $driver_y] load_x load_y
  }
  incr ::clones
  set name clkbuf_repeat_$::clones
  insert_buffer -net [get_nets $net_name] -buffer_cell $::env(CTS_REPEATER_CELL) -buffer_name $name \
    -net_name clknet_repeat_$::clones \
    -location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
  return $name
}

# A clone of a root buffer would load the clock port, so a root net gets a repeater.
proc driven_by_port {inst} {
  set input [get_pins -quiet $inst/A]
  if {$input eq ""} { return 0 }
  return [expr {[get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] eq ""}]
}

set ::clones 0
set slew_aim $::env(CTS_MAX_SLEW)
set trunk_aim $::env(CTS_TRUNK_SLEW)

# Drivers over the aim are sized up, or cloned once they are the largest; a clone takes half
# of the loads halfway to them, so that no level is added. A net with one load, and a root
# net, gets a repeater; one that a port drives is left to the stop below.
proc repair_clock_slew {aim {pins sinks}} {
  for {set round 1} {$round <= $::env(CTS_SLEW_ROUNDS)} {incr round} {
    set over [clock_nets_over $aim $pins]
    puts [format "clock net slew round %d: %d nets over %.3f ns at %s" $round [llength $over] $aim $pins]
    if {[llength $over] == 0} break
    foreach entry $over {
      lassign $entry name slew
      set output [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {$output eq ""} {
        puts [format "clock net %s: %.3f ns, driven by a port, left" $name $slew]
        continue
      }
      set driver [get_cells -of_objects $output]
      set master [get_property $driver ref_name]
      set index [lsearch $::cts_buffers $master]
      set loads [llength [get_pins -of_objects [get_nets $name] -filter "direction==input"]]
      if {$index >= 0 && $master ne [lindex $::cts_buffers end]} {
        replace_cell $driver [lindex $::cts_buffers [expr {$index + 1}]]
        puts [format "clock net %s: %.3f ns, %s sized to %s" $name $slew $master [lindex $::cts_buffers [expr {$index + 1}]]]
      } elseif {$index >= 0 && $loads > 1 && ![driven_by_port [get_full_name $driver]]} {
        clone_driver $name
        puts [format "clock net %s: %.3f ns, %s cloned" $name $slew $master]
      } else {
        puts [format "clock net %s: %.3f ns, driven by %s with %d loads, given %s" $name $slew $master $loads \
          [repeat_clock_net $name]]
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
repair_clock_slew $slew_aim

# READ CLOCK GROUP
# The six banks' and the overlap buffer's A_CLK pins are one sink group, which the stage
# builds READ_GROUP_ADVANCE ahead of the mean at slow, within READ_GROUP_TOLERANCE
# (doc/plan.rst, Read clock group). Each pin gets a driver of its own, a copy of its leaf's
# driver halfway to the pin. A late pin's driver grows, and once it is the largest it takes its
# input one level further up and starts again from the smallest; an early pin's driver
# shrinks, and once it is the smallest a buffer goes ahead of the pin.
set read_advance $::env(READ_GROUP_ADVANCE)
set read_tolerance $::env(READ_GROUP_TOLERANCE)

proc pin_driver {pin} {
  set output [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {$output eq ""} { return "" }
  return [get_full_name [get_cells -of_objects $output]]
}

proc own_read_driver {inst} {
  set pin [get_pins $inst/A_CLK]
  set net [get_full_name [get_nets -of_objects $pin]]
  set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
  if {$loads > 1} {
    set term [[[ord::get_db_block] findInst $inst] findITerm A_CLK]
    set clone [clone_driver_for $net [list $term] loads]
    replace_cell [get_cells $clone] [lindex $::cts_buffers end]
  }
}

# The driver of the pin takes its input from the net one level up, if a tree buffer drives it.
# A buffer left with no load is taken out.
proc raise_read_driver {inst} {
  set driver [pin_driver $inst/A_CLK]
  set input [get_nets -of_objects [get_pins $driver/A]]
  set above [pin_driver [get_full_name [get_pins $driver/A]]]
  if {$above eq "" || [lsearch $::cts_buffers [get_property [get_cells $above] ref_name]] < 0} {
    return 0
  }
  set block [ord::get_db_block]
  set term [[$block findInst $driver] findITerm A]
  set lower [$term getNet]
  set upper [[[$block findInst $above] findITerm A] getNet]
  $term disconnect
  $term connect $upper
  if {[llength [$lower getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst $above]
    odb::dbNet_destroy $lower
  }
  return 1
}

proc read_group_offsets {} {
  set mean [clock_mean]
  return [lmap pin $::read_clock_names {expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}}]
}

proc place_read_group {rounds} {
  set changes 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    foreach inst $::read_ports offset [read_group_offsets] {
      set driver [pin_driver $inst/A_CLK]
      set master [get_property [get_cells $driver] ref_name]
      set index [lsearch $::cts_buffers $master]
      set miss [expr {$offset + $::read_advance}]
      puts [format "read clock group round %d: %s A_CLK %.3f ns after the mean, target %.3f, driven by %s" \
        $round $inst $offset -$::read_advance $master]
      if {abs($miss) <= $::read_tolerance} continue
      incr moved
      if {$miss > 0 && $index >= 0 && $master ne [lindex $::cts_buffers end]} {
        replace_cell [get_cells $driver] [lindex $::cts_buffers [expr {$index + 1}]]
      } elseif {$miss > 0} {
        if {[raise_read_driver $inst]} {
          replace_cell [get_cells $driver] [lindex $::cts_buffers 0]
        } else {
          puts "read clock group: $inst cannot move further up"
          incr moved -1
        }
      } elseif {$index > 0} {
        replace_cell [get_cells $driver] [lindex $::cts_buffers [expr {$index - 1}]]
      } else {
        incr ::read_corrections
        insert_buffer -load_pins [get_pins $inst/A_CLK] -buffer_cell $::env(READ_GROUP_DELAY_CELL) \
          -buffer_name read_group_delay$::read_corrections -net_name read_group_delay${::read_corrections}_clk
      }
    }
    if {$moved == 0} break
    incr changes $moved
    detailed_placement
    estimate_parasitics -placement
  }
  return $changes
}

# The arrivals from here on are those of the tree itself, without the derates, as the
# clock-target check measures them. The constraints bring the derates back at the end.
without_derates
foreach inst $read_ports {
  own_read_driver $inst
}
detailed_placement
estimate_parasitics -placement
set read_corrections 0
place_read_group 8

# CLOCK TRUNK
# The leaf repair adds a load to the net above each leaf that it clones, so the trunk follows.
repair_clock_slew $trunk_aim all
repair_clock_slew $slew_aim

# BALANCE
# Leaves are evened out against the mean on the placement estimates, and again after global
# routing, whose estimates follow the routed tree to 13 ps where these were 38 ps off
# (doc/plan.rst, Clock trunk and balance).
puts [format "clock balance: skew outside the groups %.3f ns before" [clock_spread]]
set balance_buffers [balance_clock_leaves $::env(CTS_BALANCE_WINDOW) $::env(CTS_BALANCE_CELL) clock_balance \
  {estimate_parasitics -placement}]
repair_clock_slew $slew_aim

# The balance moves the mean, so the group is placed again, after the trunk's last repair.
repair_clock_slew $trunk_aim all
repair_clock_slew $slew_aim
place_read_group 8

# TRIMS
# A bank whose read registers sit less than SCHEDULE_READ_MIN after A_CLK, where placement
# timed them, gets the trim cell, for up to SKEW_TRIM_ROUNDS rounds.
set read_earliest $::env(SCHEDULE_READ_MIN)
for {set round 1} {$round <= $::env(SKEW_TRIM_ROUNDS)} {incr round} {
  set trimmed 0
  foreach bank $banks {
    set early [lindex [bank_skew $bank] 0]
    if {$early < $read_earliest} {
      delay_read_clock $bank $::env(SKEW_TRIM_CELL) skew_trim${round}_bank$bank
      incr trimmed
    }
    puts [format "scheduled skew bank %d: registers %.3f ns after A_CLK before trim round %d, aim %.2f ns" \
      $bank $early $round $read_earliest]
  }
  if {$trimmed == 0} break
  detailed_placement
  estimate_parasitics -placement
}
# The trims drive clock nets of their own, and each clone of a leaf loads the trunk again.
repair_clock_slew $slew_aim
repair_clock_slew $trunk_aim all
repair_clock_slew $slew_aim

# The trims and the repairs after them move the mean and can split a read port's tree, so
# the group is placed again until it holds, with the slew repairs after each change.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[place_read_group 8] == 0} break
  repair_clock_slew $slew_aim
  repair_clock_slew $trunk_aim all
  repair_clock_slew $slew_aim
}

# TREE FIGURES
set stops {}
set clock_skew [clock_spread]
set mean [clock_mean]
puts [format "clock balance: skew outside the groups %.3f ns after, mean %.3f ns, %d buffers" $clock_skew $mean $balance_buffers]
if {$clock_skew > $::env(CTS_SKEW_STOP)} {
  lappend stops "clk skew outside the scheduled groups [format %.3f $clock_skew] ns, over $::env(CTS_SKEW_STOP) ns"
}
foreach bank $banks {
  lassign [bank_skew $bank] early late count
  puts [format "scheduled skew bank %d: %d read registers %.3f to %.3f ns after A_CLK (window %.2f to %.2f)" \
    $bank $count $early $late $skew_min $skew_max]
  if {$early < $skew_min || $late > $skew_max} {
    lappend stops "bank $bank read registers [format {%.3f to %.3f} $early $late] ns after A_CLK, outside the window"
  }
}

# A write on B_CLK is followed one cycle later by a read of its word on A_CLK, which the merge
# does not forward. The read must come at least the macro's own read access after the write,
# less READ_WRITE_MARGIN, at this corner and on this load.
foreach inst $read_ports {
  set read_clock [get_property [get_pins $inst/A_CLK] arrival_max_rise]
  set write_clock [get_property [get_pins $inst/B_CLK] arrival_max_rise]
  set access [expr {[tcl::mathfunc::max {*}[lmap pin [get_pins $inst/A_DOUT*] {get_property $pin arrival_max_rise}]] - $read_clock}]
  set bound [expr {$clock_period - $access - $::env(READ_WRITE_MARGIN)}]
  puts [format "read clock group: %s A_CLK %.3f ns after the mean (target %.3f), slew %.3f ns, %.3f ns before B_CLK, access %.3f ns, bound %.3f ns" \
    $inst [expr {$read_clock - $mean}] -$read_advance [get_property [get_pins $inst/A_CLK] slew_max] \
    [expr {$write_clock - $read_clock}] $access $bound]
  if {abs($read_clock - $mean + $read_advance) > $read_tolerance} {
    lappend stops "$inst/A_CLK [format %.3f [expr {$read_clock - $mean}]] ns after the mean, outside the read clock group's tolerance"
  }
  if {$write_clock - $read_clock > $bound} {
    lappend stops "$inst/A_CLK [format %.3f [expr {$write_clock - $read_clock}]] ns before its B_CLK, over the bound of [format %.3f $bound] ns"
  }
}

# The port budgets count from the mean arrival of the tree as it now stands.
read_modes
estimate_parasitics -placement

# PORT GATE BALANCE
# Where the tree taps the port gate moves its flops by 0.3 ns from one layout to the next.
# rd_ready into the gate and the readout outputs share that time, so while the gate has
# PORT_GATE_GAP less slack than the outputs and its flops sit more than PORT_GATE_GAP inside
# SKEW_PORT_MAX after the mean, PORT_GATE_TRIM_CELL goes in front of the gate's clock pin.
proc port_flops_after_mean {} {
  without_derates
  set late [tcl::mathfunc::max {*}[lmap pin [get_pins u_readout.rd_*/CLK] {get_property $pin arrival_max_rise}]]
  set offset [expr {$late - [clock_mean]}]
  read_modes
  estimate_parasitics -placement
  return $offset
}
set gap $::env(PORT_GATE_GAP)
for {set round 1} {$round <= $::env(PORT_GATE_TRIM_ROUNDS)} {incr round} {
  set gate_slack [get_property [get_pins u_readout.u_gate_port.u_icg/GATE] slack_max]
  set output_slack [tcl::mathfunc::min {*}[lmap port [get_ports {rd_valid rd_data[*] rd_last}] {get_property $port slack_max}]]
  set offset [port_flops_after_mean]
  puts [format "port gate balance round %d: rd_ready slack %.3f ns, outputs %.3f ns, port flops %.3f ns after the mean" \
    $round $gate_slack $output_slack $offset]
  if {$output_slack - $gate_slack < $gap || $offset > $skew_port_max - $gap} break
  insert_buffer -load_pins [get_pins u_readout.u_gate_port.u_icg/CLK] -buffer_cell $::env(PORT_GATE_TRIM_CELL) \
    -buffer_name skew_port_trim$round -net_name skew_port_trim${round}_clk
  detailed_placement
  estimate_parasitics -placement
}
puts [format "scheduled skew port gate: CLK at %.3f ns" [get_property [get_pins u_readout.u_gate_port.u_icg/CLK] arrival_max_rise]]
proc worst_slack_at {pins} {
  return [lindex [lsort -real [lmap pin $pins {get_property $pin slack_max}]] 0]
}
foreach bank $banks {
  puts [format "scheduled skew bank %d: read slack %.3f ns" $bank [worst_slack_at [get_pins "u_hist.g_read\\\[$bank\\\].word*/D"]]]
}
report_clock_skew

# STOPS
set over [clock_nets_over $slew_aim]
foreach entry $over {
  puts [format "clock net over the slew aim: %s %.3f ns" {*}$entry]
}
if {[llength $over] > 0} {
  lappend stops "[llength $over] clock nets over the slew aim of $slew_aim ns at a sink"
}
set over [clock_nets_over $trunk_aim all]
foreach entry $over {
  puts [format "clock net over the trunk slew aim: %s %.3f ns" {*}$entry]
}
if {[llength $over] > 0} {
  lappend stops "[llength $over] clock nets over the trunk slew aim of $trunk_aim ns"
}
set inner {0 ""}
foreach name [clock_nets] {
  set output [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {$output eq ""} continue
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $inner 0]} { set inner [list $slew [get_full_name $pin]] }
  }
}
puts [format "clock network: largest slew below the root %.3f ns (%s)" {*}$inner]
set clock_cells [dict create]
foreach name [clock_nets] {
  set output [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {$output ne ""} { dict incr clock_cells [get_property [get_cells -of_objects $output] ref_name] }
}
puts "clock network cells: $clock_cells"
foreach stop $stops {
  puts "clock tree stop: $stop"
}
if {[llength $stops] > 0} {
  error "[llength $stops] clock tree stops: [lindex $stops 0]"
}

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin_ns(cts)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
