source $::env(FLOW_DIR)/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# DESIGN RULES
# This also builds the buffer tree of scan_en, which now reaches every flop.
repair_design
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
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
