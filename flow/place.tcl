source $::env(FLOW_DIR)/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage
