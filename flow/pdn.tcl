source $::env(FLOW_DIR)/common.tcl
open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
# Core straps run along row centres, clear of the via stacks that join the rails to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so dense Metal5 straps cross them and carry the current up to TopMetal1.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RAIL ENDS
# A rail joins TopMetal1 only where a strap of its net crosses it, so the piece of rail
# beyond its last via stack is fed from one end. Where that piece is longer than half the
# strap pitch, a rail at the core edge gets a strap of its net there, and a rail that ends
# at a macro halo is carried on through the halo to the next strap of its net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set rail_layer [$tech findLayer Metal1]
set strap_layer [$tech findLayer TopMetal1]
set strap_width [expr {round($::env(PDN_TOP_WIDTH) * $units)}]
set stub_limit [expr {round($::env(PDN_TOP_PITCH) * $units / 2)}]

# Rail ends of a net that lie further than the limit from the last via stack on the rail,
# as {rail_y end_x stack_x}.
proc long_rail_ends {net limit} {
  set rails [dict create]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[[$box getBlockVia] getBottomLayer] eq $::rail_layer} {
          lassign [$box getViaXY] x y
          dict lappend stacks $y $x
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ends {}
  dict for {y spans} $rails {
    set xs [expr {[dict exists $stacks $y] ? [lsort -integer [dict get $stacks $y]] : {}}]
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $span 1], [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span low high
      set inside {}
      foreach x $xs {
        if {$x >= $low && $x <= $high} {
          lappend inside $x
        }
      }
      if {[llength $inside] == 0} continue
      if {[lindex $inside 0] - $low > $limit} {
        lappend ends [list $y $low [lindex $inside 0]]
      }
      if {$high - [lindex $inside end] > $limit} {
        lappend ends [list $y $high [lindex $inside end]]
      }
    }
  }
  return $ends
}

proc strap_centres {net} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::strap_layer && [$box getDY] > [$box getDX]} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $centres
}

if {$::env(PDN_FEED_RAIL_ENDS)} {
  # CORE EDGE STRAPS
  # Each sits one strap width in from the edge, or further in where a strap of the other
  # net is in the way.
  set core [$block getCoreArea]
  set taken [concat {*}[lmap name {VDD VSS} {strap_centres [$block findNet $name]}]]
  set clearance [expr {$strap_width + [$strap_layer getSpacing]}]
  set edge_straps {}
  foreach name {VDD VSS} {
    set sides {}
    foreach end [long_rail_ends [$block findNet $name] $stub_limit] {
      set x [lindex $end 1]
      if {$x == [$core xMin]} {
        dict set sides left 1
      } elseif {$x == [$core xMax]} {
        dict set sides right 1
      }
    }
    foreach side [dict keys $sides] {
      set step [expr {$side eq "left" ? $strap_width : -$strap_width}]
      set centre [expr {($side eq "left" ? [$core xMin] : [$core xMax]) + $step}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach strap $taken {
          if {abs([lindex $strap 0] - $centre) < $clearance} {
            incr centre $step
            set moved 1
            break
          }
        }
      }
      lappend taken [list $centre [$core yMin] [$core yMax]]
      lappend edge_straps $name $centre
    }
  }
  if {[llength $edge_straps] > 0} {
    pdngen -ripup
    foreach {name centre} $edge_straps {
      add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
        -offset [expr {double($centre - [$core xMin]) / $units}] -nets $name -number_of_straps 1
    }
    pdngen
  }

  # RAILS THROUGH THE HALOS
  # The new stack copies an existing one of the net with its Metal5 pad. The rail and the
  # stack must stay clear of every macro by the widest spacing of the layers they touch.
  set macro_margin 0
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [$rail_layer getRoutingLevel] && $level <= [$strap_layer getRoutingLevel]} {
      set macro_margin [expr {max($macro_margin, [$layer getSpacing])}]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set rail_half [expr {round($::env(PDN_RAIL_WIDTH) * $units / 2)}]
  set carried 0
  set unreached {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [[$box getBlockVia] getBottomLayer] eq $rail_layer} {
          set swire $wire
          lassign [$box getViaXY] reference_x reference_y
          break
        }
      }
      if {$swire ne ""} break
    }
    set stack {}
    foreach box [$swire getWires] {
      if {[$box xCenter] != $reference_x || [$box yCenter] != $reference_y} continue
      if {[$box isVia]} {
        lappend stack [list via [$box getBlockVia] [$box getWireShapeType]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend stack [list box [$box getTechLayer] DRCFILL \
          [expr {[$box xMin] - $reference_x}] [expr {[$box yMin] - $reference_y}] \
          [expr {[$box xMax] - $reference_x}] [expr {[$box yMax] - $reference_y}]]
      }
    }

    set straps [strap_centres $net]
    foreach end [long_rail_ends $net $stub_limit] {
      lassign $end y x last
      set direction [expr {$x > $last ? 1 : -1}]
      set next ""
      foreach strap $straps {
        lassign $strap centre bottom top
        if {($centre - $x) * $direction > 0 && $y >= $bottom && $y <= $top
            && ($next eq "" || abs($centre - $x) < abs($next - $x))} {
          set next $centre
        }
      }
      set reach [expr {$next eq "" ? 0 : $next + $direction * $strap_width / 2}]
      set low [expr {min($x, $reach + $direction * $macro_margin)}]
      set high [expr {max($x, $reach + $direction * $macro_margin)}]
      set blocked [expr {$next eq ""}]
      foreach bbox $macros {
        if {$high > [$bbox xMin] && $low < [$bbox xMax]
            && $y + $strap_width / 2 > [$bbox yMin] && $y - $strap_width / 2 < [$bbox yMax]} {
          set blocked 1
        }
      }
      if {$blocked} {
        lappend unreached [format "%s at (%.2f, %.2f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
        continue
      }

      set overlap [expr {$x - $direction * 2 * $rail_half}]
      odb::dbSBox_create $swire $rail_layer [expr {min($overlap, $reach)}] [expr {$y - $rail_half}] \
        [expr {max($overlap, $reach)}] [expr {$y + $rail_half}] FOLLOWPIN
      foreach shape $stack {
        if {[lindex $shape 0] eq "via"} {
          odb::dbSBox_create $swire [lindex $shape 1] $next $y [lindex $shape 2]
        } else {
          lassign $shape - layer type left bottom right top
          odb::dbSBox_create $swire $layer [expr {$next + $left}] [expr {$y + $bottom}] \
            [expr {$next + $right}] [expr {$y + $top}] $type
        }
      }
      incr carried
    }
  }
  puts "rail ends: [expr {[llength $edge_straps] / 2}] straps at the core edges, $carried rails carried to the next strap"
  foreach place $unreached {
    puts "rail ends: no strap of $place within reach of the rail end"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
