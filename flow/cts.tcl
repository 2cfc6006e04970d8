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
# The SRAM reads and the readout port gate are clocked off balance on purpose
# (doc/plan.rst, speed grade of 122.88 MHz). The macros' clock-to-output leaves a read
# path longer than the period, so each bank's A_CLK and the overlap buffer's move one level
# up the tree, and a delay cell goes between each bank's read gate and its subtree, with trim
# cells where a bank's read still keeps less than the tree's margin. rd_ready has 1.54 ns
# inside the block, so the port gate's clock pin waits behind delay cells, which the port
# flops behind it follow.
set block [ord::get_db_block]
set skew_min $::env(SKEW_MIN)
set skew_max $::env(SKEW_MAX)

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

# Each read port's A_CLK leaves its leaf buffer for the net that feeds that buffer, so the
# SRAM's read starts one tree level earlier. A leaf buffer left with no load is taken out. The read
# inputs had over 3 ns of setup slack and gain hold.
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
set advanced_reads {u_hist.u_bank0.g_1024.u_sram u_hist.u_bank1.g_1024.u_sram u_hist.u_bank2.g_1024.u_sram
  u_hist.u_bank3.g_1024.u_sram u_hist.u_bank4.g_1024.u_sram u_hist.u_bank5.g_1024.u_sram u_ingest.u_ovl.g_512.u_sram}
foreach inst $advanced_reads {
  advance_read_clock $inst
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
# changed read up to 0.22 ns at the slow corner. A driver over the aim is sized up, and one
# that is already the largest is cloned onto half of its loads, which keeps their level, so
# that the stage can stop on any clock net still over the aim.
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

# Clock nets over the aim at a sink: a register, clock gate or macro clock pin. The trunk
# above the leaves is left to the tree builder, and the stage reports its largest slew.
proc clock_nets_over {aim} {
  set over {}
  foreach name [clock_nets] {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {CLK A_CLK B_CLK}} continue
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

set ::clones 0
set slew_aim $::env(CTS_MAX_SLEW)

# EARLY READ CLOCKS
# An advanced A_CLK shares the net one level up with other leaf buffers, and two banks' pins
# may share one net (0.21 ns of slew in release 2.0). Each pin that shares its net gets a clone
# of that net's driver of its own, beside the driver, so that the pin keeps its level whatever
# the net's other loads become. The clone is the largest tree buffer: as large as the driver,
# it put the overlap buffer's A_CLK 7 ps after the mean arrival at the fast corner.
# SCHEDULE_HIGHER names read ports that hang one more level up.
foreach inst $advanced_reads {
  set pin [get_pins $inst/A_CLK]
  set net [get_full_name [get_nets -of_objects $pin]]
  set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
  if {$inst in $::env(SCHEDULE_HIGHER)} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/A]]]
    set loads 2
  }
  if {$loads > 1} {
    set term [[[ord::get_db_block] findInst $inst] findITerm A_CLK]
    set clone [clone_driver_for $net [list $term] driver]
    replace_cell [get_cells $clone] [lindex $cts_buffers end]
    puts [format "early read clock %s: %.3f ns on %s with %d loads, given %s" $inst \
      [get_property $pin slew_max] $net $loads $clone]
  }
}
detailed_placement
estimate_parasitics -placement
# Leaf drivers over the aim are sized up, or cloned once they are the largest.
proc repair_clock_slew {aim} {
  for {set round 1} {$round <= 6} {incr round} {
    set over [clock_nets_over $aim]
    puts [format "clock net slew round %d: %d nets over %.3f ns" $round [llength $over] $aim]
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
      if {$index >= 0 && $master ne [lindex $::cts_buffers end]} {
        replace_cell $driver [lindex $::cts_buffers [expr {$index + 1}]]
        puts [format "clock net %s: %.3f ns, %s sized to %s" $name $slew $master [lindex $::cts_buffers [expr {$index + 1}]]]
      } elseif {$index >= 0} {
        clone_driver $name
        puts [format "clock net %s: %.3f ns, %s cloned" $name $slew $master]
      } else {
        puts [format "clock net %s: %.3f ns, driven by %s, left" $name $slew $master]
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
repair_clock_slew $slew_aim

# A bank whose read registers keep less than the tree's margin and SKEW_READ_EXTRA gets the
# trim cell. The read path is the macro's output and a wire, which repair hardly moves; the
# next stage has logic, and the repair below takes it back to the margin.
proc worst_slack_at {pins} {
  return [lindex [lsort -real [lmap pin $pins {get_property $pin slack_max}]] 0]
}
set read_target [expr {$setup_margin_ns(cts) + $::env(SKEW_READ_EXTRA)}]
foreach round {1 2} {
  foreach bank $banks {
    set slack [worst_slack_at [get_pins "u_hist.g_read\\\[$bank\\\].word*/D"]]
    if {$slack < $read_target} {
      delay_read_clock $bank $::env(SKEW_TRIM_CELL) skew_trim${round}_bank$bank
    }
    puts [format "scheduled skew bank %d: read slack %.3f ns before trim round %d, target %.3f ns" $bank $slack $round $read_target]
  }
  detailed_placement
  estimate_parasitics -placement
}
# The trims drive clock nets of their own.
repair_clock_slew $slew_aim

# The port budgets count from the mean arrival of the tree as it now stands.
read_modes
estimate_parasitics -placement
foreach bank $banks {
  lassign [bank_skew $bank] early late count
  puts [format "scheduled skew bank %d: %d read registers %.3f to %.3f ns after A_CLK (target %.2f to %.2f)" \
    $bank $count $early $late $skew_min $skew_max]
}
puts [format "scheduled skew port gate: CLK at %.3f ns" [get_property [get_pins u_readout.u_gate_port.u_icg/CLK] arrival_max_rise]]
foreach bank $banks {
  puts [format "scheduled skew bank %d: read slack %.3f ns" $bank [worst_slack_at [get_pins "u_hist.g_read\\\[$bank\\\].word*/D"]]]
}
foreach inst $advanced_reads {
  puts [format "advanced read clock %s: A_CLK at %.3f ns, B_CLK at %.3f ns" $inst \
    [get_property [get_pins $inst/A_CLK] arrival_max_rise] [get_property [get_pins $inst/B_CLK] arrival_max_rise]]
}
report_clock_skew

set over [clock_nets_over $slew_aim]
foreach entry $over {
  puts [format "clock net over the slew aim: %s %.3f ns" {*}$entry]
}
if {[llength $over] > 0} {
  error "[llength $over] clock nets over the slew aim of $slew_aim ns at the slow corner"
}
foreach inst $advanced_reads {
  puts [format "early read clock %s: A_CLK at %.3f ns, slew %.3f ns, B_CLK at %.3f ns" $inst \
    [get_property [get_pins $inst/A_CLK] arrival_max_rise] [get_property [get_pins $inst/A_CLK] slew_max] \
    [get_property [get_pins $inst/B_CLK] arrival_max_rise]]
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
