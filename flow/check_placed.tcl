source $::env(FLOW_DIR)/common.tcl

# Each failure is counted, and the script ends with a non-zero exit if any was found.
set failures 0

# CONSTRAINTS
# A constraint that names nothing only warns while it is read, so the warnings are
# counted from the log of this session.
set ::clock_tree_built 0
read_libraries
read_db $::env(STAGE_INPUT)
sta::redirect_file_begin $::env(CHECK_DIR)/sdc_read.log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set sdc_log [read [open $::env(CHECK_DIR)/sdc_read.log]]
set unmatched [regexp -all -line {(?i)^.*(not found|matches nothing|no objects).*$} $sdc_log]
puts "constraints that match nothing: $unmatched"
if {$unmatched > 0} {
  puts $sdc_log
  incr failures
}

set_layer_values
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
sta::redirect_file_begin $::env(CHECK_DIR)/check_setup.log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set setup_log [read [open $::env(CHECK_DIR)/check_setup.log]]
set unconstrained 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> count]} {
  set unconstrained $count
}
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  puts $setup_log
  incr failures
}

# MACROS
set illegal 0
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro $name lies outside the die"
    incr illegal
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    puts "macro $name is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "macro $name has orientation [$inst getOrient]"
    incr illegal
  }
}
puts "illegal macros: $illegal"
if {$illegal > 0} {
  incr failures
}
if {[catch {check_placement -verbose} message]} {
  puts "placement is not legal: $message"
  incr failures
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net is not connected: $message"
    incr failures
  }
}

puts "placed design checks failed: $failures"
if {$failures > 0} {
  exit 1
}
