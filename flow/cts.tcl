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
