source $::env(FLOW_DIR)/common.tcl
open_stage
schedule_ideal_clocks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer's own design repairs are not kept. They buffered the constant nets into the
# reset pins of registers without reset, which tie cells serve at a fraction of the cells.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0

# TABLE REGIONS
# Each unit of PLACE_REGION_UNITS, with its registers and the logic that feeds them alone, is
# held in a square of free core nearest the loads of its registers for a second global
# placement. Left free, FFT stage 8's twiddle table (about 1,600 cells) was strung along a
# channel between two delay lines, 300 um from its registers, in chains of weak cells on long
# wires whose global-route estimate read up to 0.37 ns under extraction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set regions {}
foreach unit $::env(PLACE_REGION_UNITS) {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers $inst }
  }
  if {[llength $registers] == 0} {
    error "unit $unit has no registers"
  }
  set inside [dict create]
  foreach inst $registers { dict set inside [$inst getName] $inst }
  set cone [dict create]
  set nets [lmap inst $registers {[$inst findITerm D] getNet}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  set inside [dict merge $inside $cone]

  # Logic that also feeds other units stays free.
  set members $registers
  dict for {name inst} $cone {
    set own 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} { set own 0 }
      }
    }
    if {$own} { lappend members $inst }
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  set sum_x 0
  set sum_y 0
  set loads 0
  foreach inst $registers {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
          lassign [[$load getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    error "the registers of unit $unit drive nothing outside it"
  }
  set target_x [expr {$sum_x / $loads}]
  set target_y [expr {$sum_y / $loads}]

  # Candidate squares on a 10 um grid, clear of every macro's halo.
  set side [expr {round(sqrt($area / $::env(PLACE_REGION_DENSITY)))}]
  set step [expr {10 * $dbu}]
  set best {}
  for {set x [$core xMin]} {$x + $side <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y + $side <= [$core yMax]} {incr y $step} {
      set clear 1
      foreach box $macro_boxes {
        lassign $box low_x low_y high_x high_y
        if {$x < $high_x && $x + $side > $low_x && $y < $high_y && $y + $side > $low_y} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {hypot($x + $side / 2.0 - $target_x, $y + $side / 2.0 - $target_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
  }
  if {$best eq {}} {
    error "no free square of $side dbu for unit $unit"
  }
  lassign $best distance x y
  set name [string map {. _} $unit]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x $y [expr {$x + $side}] [expr {$y + $side}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  lappend regions $region $group
  puts [format "region %s: %d cells, %.0f um2, a square of %.0f um at (%.0f, %.0f), %.0f um from the loads of its registers" \
    $unit [llength $members] [expr {$area / $dbu / $dbu}] [expr {$side / double($dbu)}] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$distance / $dbu}]]
}
if {[llength $regions]} {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0
  # The regions served global placement only; later legalisation and repair work without them.
  foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max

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
# The scan stitch follows this stage, so the chains are ordered by where these flops end up.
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
puts "readout port flops placed at their port buffers: $port_flops"

# READY CONE
# rd_ready has 1.79 ns inside the block, less the port gate's early clock, so the gates that it
# reaches go to its port buffer with the port gate and the two registers that it loads. Their
# other inputs come from the port flops beside them or from control registers with whole
# cycles to spare. Left free, the cone sat beside the readout control, 750 um from the port.
set ready_buffer [[lindex [[[$block findBTerm rd_ready] getNet] getITerms] 0] getInst]
lassign [$ready_buffer getLocation] ready_x ready_y
set ready_nets [list [[$ready_buffer findITerm X] getNet]]
set ready_cells {}
set ready_ends {}
while {[llength $ready_nets]} {
  set net [lindex $ready_nets 0]
  set ready_nets [lrange $ready_nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {$inst in $ready_cells || $inst in $ready_ends} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "rd_ready reaches macro [$inst getName]"
    }
    if {[$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
      lappend ready_ends $inst
      continue
    }
    lappend ready_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ready_nets [$output getNet] }
    }
  }
}
set ready_names [lsort [lmap inst $ready_ends {$inst getName}]]
if {$ready_names ne [list {u_readout.loaded$_DFF_PP0_} {u_readout.rdo_done$_DFF_PP0_} u_readout.u_gate_port.u_icg]} {
  error "rd_ready ends at $ready_names"
}
foreach inst [concat $ready_cells $ready_ends] {
  $inst setLocation $ready_x $ready_y
  $inst setPlacementStatus PLACED
}
detailed_placement
puts "ready cone placed at the rd_ready port buffer: [llength $ready_cells] gates, [llength $ready_ends] ends"

# BANK READ REGISTERS
# The bank read has no logic and little slack after the macro's clock-to-output, so each read
# register is placed at the A_DOUT pin that drives it, and the legaliser finds it a row in the
# strip in front of the bank. The placer had pulled some of bank 3's registers 300 um away,
# below u_ovl, toward the merge.
set read_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_hist\.g_read\\?\[[0-9]\\?\]\.word} [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  set source ""
  foreach term [$data getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} { set source $term }
  }
  if {$source eq ""} {
    error "bank read register [$inst getName] is not driven by a macro output"
  }
  lassign [$source getAvgXY] found x y
  if {!$found} {
    error "no location for [[$source getInst] getName]/[[$source getMTerm] getName]"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr read_registers
}
if {$read_registers != 192} {
  error "$read_registers bank read registers, expected 192"
}
detailed_placement
puts "bank read registers placed at their A_DOUT pins: $read_registers"

# OVERLAP BUFFER READ REGISTERS
# The overlap buffer's read is as short of time as the banks' after the macro's clock-to-output,
# with only the enable gate in front of each register. The placer had set these registers beside
# the macro, up to 450 um from its pins, so each goes with its gate to the A_DOUT pin it reads.
set ovl_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ingest\.point_data} [$inst getName]]} continue
  set gate ""
  foreach term [[[$inst findITerm D] getNet] getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
  }
  set source ""
  if {$gate ne "" && ![[$gate getMaster] isBlock]} {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} { set source $term }
      }
    }
  }
  if {$source eq ""} {
    error "overlap buffer read register [$inst getName] is not fed by a macro output through one gate"
  }
  lassign [$source getAvgXY] found x y
  foreach cell [list $gate $inst] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr ovl_registers
}
# At an FFT word length of 13 the lowest bit of each component is unused, and synthesis keeps 22.
if {$ovl_registers != 22} {
  error "$ovl_registers overlap buffer read registers, expected 22"
}
detailed_placement
puts "overlap buffer read registers placed at their A_DOUT pins: $ovl_registers"

# Timing repair would size or remove these buffers, so they are frozen once placed.
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end

save_stage
