source $::env(FLOW_DIR)/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer's own design repairs are not kept. They buffered the constant nets into the
# reset pins of registers without reset, which tie cells serve at a fraction of the cells.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage
