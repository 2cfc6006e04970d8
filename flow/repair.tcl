source $::env(FLOW_DIR)/common.tcl
open_stage
schedule_ideal_clocks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port buffers and the readout port flops are placed in the placement stage, ahead of the
# scan stitch, and stay as they are.
set block [ord::get_db_block]
set frozen 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { incr frozen }
}
puts "frozen cells: $frozen"

# DESIGN RULES
# This also builds the buffer tree of scan_en, which now reaches every flop. The slew margin
# keeps most of the gap between estimated and extracted slew at the SRAM inputs away from the
# post-route stage, which repairs the rest on extracted wires.
repair_design_all_nets -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
share_tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]] $::env(TIE_MAX_FANOUT) $::env(TIE_GROUP_SPAN)
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns(place)
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
