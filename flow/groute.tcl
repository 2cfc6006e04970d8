source $::env(FLOW_DIR)/common.tcl
open_stage 1 {estimate_parasitics -placement}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

# GLOBAL ROUTE
global_route -congestion_report_file $::env(STAGE_OUTPUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# CLOCK BALANCE
# Global routing's estimates follow the routed tree far closer than placement's (doc/plan.rst,
# Clock trunk and balance), so the leaves are evened out again on them, without the derates,
# and routed globally again after each round. The constraints then bring the derates back.
set global_route_again {global_route -congestion_report_file $::env(STAGE_OUTPUT)/congestion_balanced.rpt; estimate_parasitics -global_routing}
without_derates
puts [format "clock balance after global route: skew outside the groups %.3f ns before" [clock_spread]]
set balance_buffers [balance_clock_leaves $::env(GRT_BALANCE_WINDOW) $::env(CTS_BALANCE_CELL) clock_route_balance $global_route_again]
read_modes
estimate_parasitics -global_routing

# REPAIR
# The routed wires show slew and load that placement could not, above all at the SRAM inputs.
repair_design_all_nets -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin_ns(groute)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_OUTPUT)/congestion_repaired.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SKEW STOP
without_derates
set clock_skew [clock_spread]
puts [format "clock balance after global route: skew outside the groups %.3f ns after, mean %.3f ns, %d buffers" \
  $clock_skew [clock_mean] $balance_buffers]
if {$clock_skew > $::env(GRT_SKEW_STOP)} {
  error "clk skew outside the scheduled groups [format %.3f $clock_skew] ns after global route, over $::env(GRT_SKEW_STOP) ns"
}

save_stage
