source $::env(FLOW_DIR)/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports skips inputs under case analysis and a few others, so every port whose net
# still reaches more than one port buffer gets its buffer here. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $::env(PORT_BUFFER_CELL)} {
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    set buffer [$block findInst [get_full_name $buffer]]
  }
  lappend port_buffers [$buffer getName]
}
detailed_placement

# READOUT PORT FLOPS
# At 122.88 MHz a readout output has 1.54 ns inside the block from its flop's clock to the
# pin, so each flop that drives an rd_ output is placed at its port buffer, and the
# legaliser finds it a site there. Their inputs come from the readout buffer over a full cycle.
set port_flops 0
foreach bterm [$block getBTerms] {
  if {![string match rd_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set flop ""
  foreach term [[[$buffer findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} { set flop [$term getInst] }
  }
  if {$flop eq "" || ![string match *_DFF* [$flop getName]]} {
    error "readout port [$bterm getName] is not driven by a flop through its port buffer"
  }
  lassign [$buffer getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  incr port_flops
}
detailed_placement
puts "readout port flops placed at their port buffers: $port_flops"
# Timing repair would size or remove these buffers, so they are frozen once placed.
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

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
