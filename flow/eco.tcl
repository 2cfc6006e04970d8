source $::env(FLOW_DIR)/common.tcl
open_stage 1

set out $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

# EXTRACTION
set_extraction_cuts
set extract_args [list -ext_model_file $rcx_rules -exact]
extract_parasitics -for_timing {*}$extract_args

proc write_stage_endpoints {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    write_endpoints $::out/${label}_setup_$scene.tsv $scene max $::env(ECO_ENDPOINTS)
    write_endpoints $::out/${label}_hold_$scene.tsv $scene min $::env(ECO_ENDPOINTS)
  }
}
write_stage_endpoints before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Setup, hold, slew and capacitance are repaired on extracted wires at every corner of both
# modes. Only the nets that a round changes are routed again.
repair_routed_timing -setup_margin $setup_margin_ns(eco) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args \
  -design_args [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

# REPORTS
set_extraction_cuts
extract_parasitics -for_timing {*}$extract_args
write_stage_endpoints after
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGED CELLS
set changes [open $out/changed_cells.tsv w]
puts $changes "change\tinstance\tmaster_before\tmaster_after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    puts $changes "added\t$name\t\t$master"
  } elseif {[dict get $masters_before $name] ne $master} {
    puts $changes "resized\t$name\t[dict get $masters_before $name]\t$master"
  }
  dict unset masters_before $name
}
dict for {name master} $masters_before {
  puts $changes "removed\t$name\t$master\t"
}
close $changes

save_stage
