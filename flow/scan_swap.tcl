source $::env(FLOW_DIR)/common.tcl
open_stage

# FLOP TO SCAN FLOP
# The scan masters have two more pins, so each flop is rebuilt under its own name and its pins are moved over.
set block [ord::get_db_block]
set scan_master [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_master $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_master $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block [dict get $scan_master $plain] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops"

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_master [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan master: [lrange $left 0 9]"
}

save_stage
