source $::env(FLOW_DIR)/common.tcl
open_stage 1 {estimate_parasitics -placement}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
global_route

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_OUTPUT)/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas -report_file $::env(STAGE_OUTPUT)/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
