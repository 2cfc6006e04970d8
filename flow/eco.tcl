source $::env(FLOW_DIR)/common.tcl
# Hold at the ports is judged at the fast corner, so the port reference is picked on minimum RC.
open_stage 1 {
  set_extraction_cuts
  extract_parasitics -for_timing -ext_model_file $::rcx_rules_corner(rcmin) -exact
}

set out $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

# Setup and the limits are judged on maximum RC, hold on minimum RC, as at sign-off.
proc extract_args {rc} {
  return [list -ext_model_file $::rcx_rules_corner($rc) -exact]
}

proc write_stage_endpoints {label delay rc} {
  extract_parasitics -for_timing {*}[extract_args $rc]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach scene {slow fast shift_slow shift_fast} {
    write_endpoints $::out/${label}_${check}_$scene.tsv $scene $delay $::env(ECO_ENDPOINTS)
  }
  report_worst_slack -$delay
}

write_stage_endpoints before min rcmin
write_stage_endpoints before max rcmax
report_check_types -max_slew -max_capacitance -max_fanout -violators

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND LIMITS ON MAXIMUM RC
set design_args [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
extract_parasitics -for_timing {*}[extract_args rcmax]
repair_routed_timing -skip_hold -setup_margin $setup_margin_ns(eco) -extract_args [extract_args rcmax] \
  -design_args $design_args -route_args $route_args

# HOLD ON MINIMUM RC
# Setup here reads minimum RC as well, which is the lighter load, so this round must not
# give setup slack away: the setup margin is kept as above and checked again on maximum RC.
extract_parasitics -for_timing {*}[extract_args rcmin]
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -hold_args -hold_missed_only \
  -setup_margin $setup_margin_ns(eco) -extract_args [extract_args rcmin] -design_args $design_args -route_args $route_args
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

# EXTRACTED OPENS
# Read back from the DEF that sign-off takes, the extractor can leave a routed net's resistor
# network in two pieces, as it did with a spare group's tie net on the release 2.0 floorplan,
# and sign-off's parasitics check then fails the net. The DEF is extracted by OpenROAD in a
# session of its own, as sign-off does (the stage's own extractor joined that net), and such nets
# lose their wires and are routed again.
proc extracted_opens {round} {
  set def $::env(STAGE_OUTPUT)/opens_$round.def
  set spef $::env(STAGE_OUTPUT)/opens_$round.spef
  write_def $def
  exec env OPENS_DEF=$def OPENS_SPEF=$spef openroad -no_init -exit $::env(FLOW_DIR)/def_opens.tcl \
    > $::env(STAGE_OUTPUT)/opens_$round.log 2>@1
  set names [split [string trim [exec python3 $::env(FLOW_DIR)/spef_opens.py $spef 2>@ stdout]] \n]
  file delete $def $spef
  return [lsearch -all -inline -not -glob $names spef_opens.py:*]
}

for {set round 1} {$round <= 3} {incr round} {
  set opens [extracted_opens $round]
  puts "extracted opens, round $round: [llength $opens] nets [join $opens { }]"
  if {[llength $opens] == 0} break
  # The router draws the same wire again, so the net is routed at double spacing.
  if {$round == 1} {
    create_ndr -name extracted_opens -spacing {*2}
  }
  global_route -start_incremental
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "extracted opens: no net $name" }
    odb::dbWire_destroy [$net getWire]
    assign_ndr -ndr extracted_opens -net [$net getName]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
if {[llength $opens] > 0} {
  error "[llength $opens] nets stay open in their extracted network"
}

# REPORTS
report_design_area
write_stage_endpoints after min rcmin
report_checks -path_delay min -group_path_count 5 -format end
write_stage_endpoints after max rcmax
write_endpoints $out/spare_reach_slow.tsv slow max $::env(SPARE_REACH_ENDPOINTS)
report_tns
report_checks -path_delay max -group_path_count 5 -format end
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
