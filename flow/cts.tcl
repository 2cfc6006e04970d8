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

# Each read port's A_CLK hangs on a leaf buffer of its own. That buffer is taken out and the
# pin joins the net that fed it, so the SRAM's read starts one tree level earlier. Its read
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
  if {$driver eq "" || $loads != 1} {
    error "advance_read_clock: $inst/A_CLK is not alone on a leaf buffer"
  }
  set input [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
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
