set input $::env(RAIL_STUBS_INPUT)
if {[file extension $input] eq ".def"} {
  source $::env(TECH_TCL)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {double($value) / $::units}]
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [$via getBottomLayer] [$via getTopLayer]
}

# Merged x intervals of the boxes in a list of {xMin xMax}.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Most common gap between neighbouring strap centres.
proc strap_pitch {centres} {
  set centres [lsort -integer -unique $centres]
  set counts [dict create]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    dict incr counts [expr {$right - $left}]
  }
  set best 0
  set best_count 0
  dict for {gap count} $counts {
    if {$count > $best_count} {
      set best $gap
      set best_count $count
    }
  }
  return $best
}

set report {}
set failures {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} continue
  set name [$net getName]
  incr nets

  # RAILS AND STRAPS
  set rails [dict create]
  set rail_layer ""
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        set rail_layer [$box getTechLayer]
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {[$box getWireShapeType] eq "STRIPE" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {$rail_layer eq "" || [llength $straps] == 0} {
    lappend failures "$name has no rails or no vertical straps"
    continue
  }
  set strap_layer [lindex [lsort -integer -decreasing -index 1 \
    [lmap strap $straps {list [lindex $strap 0] [[lindex $strap 0] getRoutingLevel]}]] 0 0]
  set pitch [strap_pitch [lmap strap $straps {
    if {[lindex $strap 0] ne $strap_layer} continue
    lindex $strap 1
  }]]
  if {$pitch == 0} {
    lappend failures "$name has fewer than two straps on [$strap_layer getName]"
    continue
  }
  set limit [expr {$pitch / 2}]

  # VIA STACKS
  # A stack counts where a via leaves the rail layer and another reaches the strap layer at
  # the same point.
  set bottoms [dict create]
  set tops [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] bottom top
      lassign [$box getViaXY] x y
      if {$bottom eq $rail_layer} {
        dict set bottoms "$x $y" 1
      }
      if {$top eq $strap_layer} {
        dict set tops "$x $y" 1
      }
    }
  }
  set stacks [dict create]
  set stack_count 0
  foreach point [dict keys $bottoms] {
    if {![dict exists $tops $point]} continue
    lassign $point x y
    dict lappend stacks $y $x
    incr stack_count
  }

  # STUBS
  set rail_count 0
  set unfed 0
  set over 0
  set stub_count 0
  set longest {0 0 0 0}
  dict for {y spans} $rails {
    set xs [expr {[dict exists $stacks $y] ? [lsort -integer [dict get $stacks $y]] : {}}]
    foreach span [merge_spans $spans] {
      lassign $span low high
      incr rail_count
      set inside {}
      foreach x $xs {
        if {$x >= $low && $x <= $high} {
          lappend inside $x
        }
      }
      if {[llength $inside] == 0} {
        incr unfed
        lappend report [list $name [um $y] [um $low] [um $high] - - unfed]
        continue
      }
      foreach {end stack} [list $low [lindex $inside 0] $high [lindex $inside end]] {
        set length [expr {abs($end - $stack)}]
        incr stub_count
        set flag [expr {$length > $limit ? "over" : "within"}]
        if {$length > $limit} {
          incr over
        }
        lappend report [list $name [um $y] [um $end] [um $stack] [um $length] $flag]
        if {$length > [lindex $longest 0]} {
          set longest [list $length $y $stack $end]
        }
      }
    }
  }

  lassign $longest length y stack end
  puts "rail stubs: $name $rail_count rails on [$rail_layer getName], $stack_count via stacks to\
    [$strap_layer getName], strap pitch [um $pitch] um, limit [um $limit] um"
  puts "rail stubs: $name $stub_count stubs fed from one end, longest [um $length] um at y = [um $y] um,\
    from the stack at x = [um $stack] um to the end at x = [um $end] um"
  puts "rail stubs: $name $over stubs longer than [um $limit] um, $unfed rails with no via stack"
  if {$over > 0} {
    lappend failures "$name has $over stubs longer than [um $limit] um, the longest [um $length] um at\
      y = [um $y] um, x = [um $stack] to [um $end] um"
  }
  if {$unfed > 0} {
    lappend failures "$name has $unfed rails with no via stack"
  }
}
if {$nets == 0} {
  lappend failures "no supply net has special wires"
}

if {[info exists ::env(RAIL_STUBS_REPORT)]} {
  set channel [open $::env(RAIL_STUBS_REPORT) w]
  puts $channel "net\trail_y_um\tend_x_um\tstack_x_um\tlength_um\tagainst_limit"
  foreach row $report {
    puts $channel [join $row \t]
  }
  close $channel
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "rail stubs: FAIL $failure"
  }
  exit 1
}
puts "rail stubs: PASS no rail is fed from one end over more than half the strap pitch of its net"
exit 0
