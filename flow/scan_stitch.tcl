source $::env(FLOW_DIR)/common.tcl
open_stage

set block [ord::get_db_block]
set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# The bank of a read register, or nothing for any other flop.
proc read_bank {flop} {
  if {[regexp {^u_hist\.g_read\\?\[([0-9]+)\\?\]\.word} [$flop getName] -> bank]} {
    return $bank
  }
  return ""
}

# Bank read registers and the readout port flops are clocked off balance (scheduled skew), so
# no chain starts or ends on one, where the late clock would fall on a scan port's path.
proc late_clocked {flop} {
  return [expr {[read_bank $flop] ne "" || [string match {u_readout.rd_*} [$flop getName]]}]
}

# A first synchronizer stage takes its D from another domain, or a constant while its reset comes from a port.
proc first_stage {flop domain} {
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 0
  }
  set driver [driver_of $d_net]
  # Synthesis may keep a register that resets to 1 as an inverted flop, so the foreign
  # flop can sit behind inverters or buffers.
  while {$driver ne "" && [regexp {^sg13g2_(inv|buf)_} [[[$driver getInst] getMaster] getName]]} {
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {$input_net eq "NULL"} {
      break
    }
    set driver [driver_of $input_net]
  }
  if {$driver ne ""} {
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm D] ne "NULL"} {
      set source_domain [clock_port [[$source findITerm CLK] getNet]]
      return [expr {$source_domain ne $domain}]
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      set reset [$flop findITerm RESET_B]
      return [expr {[$reset getNet] ne "NULL" && [llength [[$reset getNet] getBTerms]] > 0}]
    }
  }
  return 0
}

# DOMAINS
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
}

# CHAIN ORDER
# Flops are taken in a serpentine through horizontal strips and cut into chains of equal length.
set strip [expr {int($::env(SCAN_STRIP) * [$block getDbUnitsPerMicron])}]
set chains {}
foreach {domain count} [list clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)] {
  # Each bank's read registers are clocked later than the rest (scheduled skew), so they are
  # stitched as one run at their centre, and only one scan path a bank enters the late clock.
  set runs [dict create]
  foreach flop [dict get $flops $domain] {
    if {[set bank [read_bank $flop]] ne ""} {
      dict lappend runs $bank $flop
    }
  }
  set run_center [dict create]
  dict for {bank members} $runs {
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [center $flop] x y
      incr x_sum $x
      incr y_sum $y
    }
    dict set run_center $bank [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
  }
  set keyed {}
  foreach flop [dict get $flops $domain] {
    if {[set bank [read_bank $flop]] ne ""} {
      lassign [dict get $run_center $bank] x y
    } else {
      lassign [center $flop] x y
    }
    set row [expr {$y / $strip}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# ENDS
# A chain starts at the flop nearer to its scan-in port, and never ends on a first synchronizer
# stage, nor a flop with a late clock.
set stitched {}
set number 0
foreach chain $chains {
  lassign $chain domain members
  set in_pin [[[$block findBTerm "scan_in\[$number\]"] getBBox] xMin]
  lassign [center [lindex $members 0]] x_first y_first
  lassign [center [lindex $members end]] x_last y_last
  if {abs($x_last - $in_pin) + $y_last < abs($x_first - $in_pin) + $y_first} {
    set members [lreverse $members]
  }
  set end [expr {[llength $members] - 1}]
  set swap $end
  while {$swap >= 0 && ([first_stage [lindex $members $swap] $domain] || [late_clocked [lindex $members $swap]])} {
    incr swap -1
  }
  if {$swap < 0} {
    error "chain $number holds only first synchronizer stages"
  }
  if {$swap != $end} {
    set tail [lindex $members $end]
    lset members $end [lindex $members $swap]
    lset members $swap $tail
  }
  set swap 0
  while {$swap < $end && [late_clocked [lindex $members $swap]]} {
    incr swap
  }
  if {$swap != 0} {
    set head [lindex $members 0]
    lset members 0 [lindex $members $swap]
    lset members $swap $head
  }
  lappend stitched [list $number $domain $members]
  incr number
}

# STITCH
set enable [port_net scan_en]
set report [open $::env(STAGE_OUTPUT)/chains.txt w]
foreach chain $stitched {
  lassign $chain number domain members
  set previous [port_net "scan_in\[$number\]"]
  set loads [$previous getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      set previous [[output_pin $buffer] getNet]
    }
  }
  foreach flop $members {
    [$flop findITerm SCE] connect $enable
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  set out_bterm [$block findBTerm "scan_out\[$number\]"]
  set out_net [$out_bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [driver_of $out_net]}]
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    # The port buffers are frozen once placed, so the buffer is freed for its new input.
    set buffer [$driver getInst]
    set buffer_input [lindex [input_pins $buffer] 0]
    set constant [$buffer_input getNet]
    set frozen [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer_input connect $previous
    $buffer setDoNotTouch $frozen
  } else {
    set constant $out_net
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
    set loads [expr {[llength [$constant getITerms]] - 1}]
    set tie [driver_of $constant]
    if {$loads == 0 && $tie ne "" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $constant
    }
  }
  puts $report "chain $number $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

foreach chain $stitched {
  lassign $chain number domain members
  puts "scan chain $number: $domain, [llength $members] flops"
}

save_stage
