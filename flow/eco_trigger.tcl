source $::env(FLOW_DIR)/common.tcl
open_stage 1

set out $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

# REGISTERS OF THE CHANGE
# Registers keep their RTL names, with the escapes of the netlist taken off here.
proc find_register {name} {
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "register $name not found"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set trigger [find_register u_masks.trig_pulse]
set first_cycle [find_register u_masks.mask_trigger]
set ack [find_register {u_cfg_cdc.command[4]}]
set fire_net [pin_net $trigger D]
set held_net [pin_net $trigger Q]
set first_net [pin_net $first_cycle Q]
set ack_net [pin_net $ack Q]
if {[pin_net $first_cycle D] ne $fire_net} {
  error "mask_trigger and trig_pulse no longer share their D net"
}

# SPARE GROUP
# The nearest group to the trig_pulse flop whose inverter, two NAND2 and NOR2 still hang
# on their tie cells.
set needed {inv0 nand0 nand1 nor0}
lassign [$trigger getLocation] trigger_x trigger_y
set best ""
foreach inst [$block getInsts] {
  if {![regexp "^(${prefix}g\[0-9\]+)_inv0\$" [$inst getName] - group]} continue
  set free 1
  foreach kind $needed {
    set spare [$block findInst ${group}_$kind]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && ![string match "${prefix}g*" [[$iterm getNet] getName]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {!$free} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $trigger_x) + abs($y - $trigger_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $group
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no free spare group"
}
set dbu [$block getDbUnitsPerMicron]
puts "spare group $best, [expr {$best_distance / double($dbu)}] um from the trig_pulse flop"

# CONNECTIONS
# trig_pulse next = fire | mask_trigger | (trig_pulse & ~ack), as
# NAND2(NOR2(fire, mask_trigger), NAND2(trig_pulse, INV(ack))).
global_route -start_incremental

set touched [list $fire_net $held_net $first_net $ack_net]
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

set inverter [$block findInst ${best}_inv0]
set hold_gate [$block findInst ${best}_nand0]
set set_gate [$block findInst ${best}_nor0]
set join_gate [$block findInst ${best}_nand1]

# The spares and their tie nets are dont_touch until a fix takes them.
foreach inst [list $inverter $hold_gate $set_gate $join_gate] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
}
set ack_n [new_net eco_trigger_ack_n]
set hold_n [new_net eco_trigger_hold_n]
set set_n [new_net eco_trigger_set_n]
set next [new_net eco_trigger_next]

rewire $inverter A $ack_net
rewire $inverter Y $ack_n
rewire $hold_gate A $held_net
rewire $hold_gate B $ack_n
rewire $hold_gate Y $hold_n
rewire $set_gate A $fire_net
rewire $set_gate B $first_net
rewire $set_gate Y $set_n
rewire $join_gate A $set_n
rewire $join_gate B $hold_n
rewire $join_gate Y $next
rewire $trigger D $next

# The touched nets lose their wires and are routed again; no other net is opened.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel
puts "touched nets: [llength $names]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas -report_file $out/antenna.rpt

# NEW PATHS
# The path from the ack decode through the spares to trig_pulse, on sign-off's RC corners.
set_extraction_cuts
extract_parasitics -for_timing -ext_model_file $::rcx_rules_corner(rcmax) -exact
report_checks -path_delay max -through [get_pins ${best}_inv0/A] -scenes slow -format full_clock_expanded
report_checks -path_delay max -to [get_pins [$trigger getName]/D] -scenes slow
extract_parasitics -for_timing -ext_model_file $::rcx_rules_corner(rcmin) -exact
report_checks -path_delay min -through [get_pins ${best}_inv0/A] -scenes fast -format full_clock_expanded
report_checks -path_delay min -to [get_pins [$trigger getName]/D] -scenes fast
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
