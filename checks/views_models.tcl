source $::env(TECH_TCL)
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)

# One corner a session, as the models are written.
foreach file $lib_files($corner) {
  read_liberty $file
}
if {$mode eq "model"} {
  read_liberty $::env(BLOCK_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design psm_views_top

# TOP WIRES
# The top's wires are ideal, but they are written as parasitics so that each one joins the
# block's port node. Without them the block's port nets lose their wire delay in the flat
# run, because their drivers or loads outside the block are not on the extracted network.
set spef [open $::env(TOP_SPEF) w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"psm_views_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS"
foreach port [get_ports *] {
  puts $spef "[get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
}
foreach net [get_nets *] {
  set nodes {}
  set connections {}
  foreach port [get_ports -quiet -of_objects $net] {
    set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    lappend connections "*P [get_full_name $port] $direction"
    lappend nodes [get_full_name $port]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]
    set node [get_full_name [get_property $pin instance]]:[get_property $pin name]
    lappend connections "*I $node $direction"
    lappend nodes $node
  }
  if {[llength $nodes] < 2} continue
  puts $spef "\n*D_NET [get_full_name $net] 0\n*CONN\n[join $connections \n]\n*RES"
  set hub [lindex $nodes 0]
  set index 0
  foreach node [lrange $nodes 1 end] {
    puts $spef "[incr index] $hub $node 0.001"
  }
  puts $spef "*END"
}
close $spef
read_spef $::env(TOP_SPEF)
if {$mode eq "flat"} {
  read_spef -path u_psm $::env(BLOCK_SPEF)
}
read_sdc $::env(TOP_SDC)

# PORTS
# The clock pins of the block are fed by the top's clock ports of the same name. Each other
# port has a register in the top named after it: in_<port> drives an input, out_<port>
# captures an output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $::env(CHECK_OUTPUT) w]
puts $table "port\tdirection\tsetup_ns\thold_ns\tlate_ns\tearly_ns\tflat_path"
set ports 0
foreach pin [get_pins u_psm/*] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$name in $clock_ports} {
    continue
  }
  set register [expr {$direction eq "input" ? "in_" : "out_"}][string map {[ _ ] ""} $name]
  if {[get_cells -quiet $register] eq ""} {
    error "port $name of the block has no register $register in the test top"
  }
  if {$direction eq "input"} {
    set start [get_pins $register/Q]
    set setup [get_property $start slack_max]
    set hold [get_property $start slack_min]
    set paths [find_timing_paths -through $start -path_delay max]
    set late ""
    set early ""
  } else {
    set end [get_pins $register/D]
    set setup ""
    set hold ""
    set late [get_property $end arrival_max]
    set early [get_property $end arrival_min]
    set paths [find_timing_paths -to $end -path_delay max]
  }
  set flat_path ""
  if {$mode eq "flat" && [llength $paths] > 0} {
    set path [lindex $paths 0]
    set flat_path [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
  }
  puts $table [join [list $name $direction $setup $hold $late $early $flat_path] \t]
  incr ports
}
close $table
puts "views_models: $ports ports of the block measured at $corner ($mode)"
