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
# The bank read registers are clocked after their bank's A_CLK, because the macro's
# clock-to-output leaves the path longer than the period at 122.88 MHz. A delay cell goes
# between each read gate and its subtree, and a trim cell follows where a bank stays short.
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

set banks {0 1 2 3 4 5}
foreach bank $banks {
  delay_read_clock $bank $::env(SKEW_CELL) skew_bank$bank
}
detailed_placement
estimate_parasitics -placement
foreach bank $banks {
  lassign [bank_skew $bank] early late
  if {$early < $skew_min} {
    delay_read_clock $bank $::env(SKEW_TRIM_CELL) skew_trim_bank$bank
  }
}
detailed_placement
estimate_parasitics -placement
foreach bank $banks {
  lassign [bank_skew $bank] early late count
  puts [format "scheduled skew bank %d: %d read registers %.3f to %.3f ns after A_CLK (target %.2f to %.2f)" \
    $bank $count $early $late $skew_min $skew_max]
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
