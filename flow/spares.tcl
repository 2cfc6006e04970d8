source $::env(FLOW_DIR)/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] core_x core_y

# REGISTERS BY GRID SQUARE
# A group serves each square of the grid that holds registers. It goes to the register
# nearest the point that is least far, in wire length, from every register of the square,
# which stands in a row of that unit's standard cells, so that no group lands in a macro
# halo and the east and west edge logic get groups of their own. A square whose registers
# crowd one side, such as the bank read registers along a macro's pins, puts its median
# there and leaves the far corner over the distance that the plan allows.
set squares [dict create]
foreach register [all_registers -edge_triggered] {
  set inst [$block findInst [get_full_name $register]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($y - $core_y) / $pitch}] [expr {($x - $core_x) / $pitch}]]
  dict lappend squares $key [list $x $y]
}

# In the coordinates u = x + y and v = x - y a Manhattan distance is the larger of the two
# differences, so the centre of the squares' bounding box in u and v is that point.
set sites {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
  set points [dict get $squares $key]
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set differences [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set centre_u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set centre_v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  set best ""
  foreach point $points sum $sums difference $differences {
    set distance [expr {max(abs($sum - $centre_u), abs($difference - $centre_v))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend sites $best
}

# GROUPS
# Every input is tied: the flop's reset high, so that a fix can use it without a reset,
# and the rest low, the clock included. Each tie cell drives at most TIE_MAX_FANOUT pins.
proc place_at {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set low_master [$db findMaster [lindex $tie_low 0]]
set high_master [$db findMaster [lindex $tie_high 0]]
set gates {}
set ties {}
set tie_nets {}
set group 0
foreach site $sites {
  lassign $site x y
  set name [format "%sg%02d" $prefix $group]
  set low_pins {}
  set high_pins {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind master_name count
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_$kind$copy]
      place_at $inst $x $y
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      lappend gates [$inst getName]
    }
  }

  set tie_count 0
  foreach {kind master pin pins} [list low $low_master [lindex $tie_low 1] $low_pins \
                                      high $high_master [lindex $tie_high 1] $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $::env(TIE_MAX_FANOUT)} {
      set tie [odb::dbInst_create $block $master ${name}_tie$kind$tie_count]
      place_at $tie $x $y
      set net [odb::dbNet_create $block ${name}_$kind$tie_count]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $::env(TIE_MAX_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend ties [$tie getName]
      lappend tie_nets [$net getName]
      incr tie_count
    }
  }
  incr group
}
global_connect

# Gates and ties are kept from every later repair. The flops stay free, because the clock
# tree builder stops on a flop that is marked so.
set flops [lmap name $gates {expr {[[[$block findInst $name] getMaster] isSequential] ? $name : [continue]}}]
set_dont_touch [get_cells [concat [lmap name $gates {expr {$name in $flops ? [continue] : $name}}] $ties]]
set_dont_touch [get_nets $tie_nets]
puts "spare groups: $group, [llength $gates] spare cells ([llength $flops] flops), [llength $ties] tie cells"

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

save_stage
