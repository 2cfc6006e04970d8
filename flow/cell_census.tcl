source $::env(TECH_TCL)
if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

# DESIGN
foreach file $lib_files(slow) {
  read_liberty $file
}
set input $::env(CENSUS_INPUT)
if {[file extension $input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(TOP)
} else {
  read_db $input
}
set block [ord::get_db_block]
set with_pins [expr {$::env(CENSUS_PINS) eq "1"}]
set out [open $::env(CENSUS_OUT) w]

# MASTERS
# Each master is described by its LEF class and its Liberty properties, so the rules can
# tell buffers, inverters, clock gates, registers, memories and tie cells apart.
set placed 0
set described {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[string match CORE* [$master getType]] && $signals > 0} {
    incr placed
  }
  if {[dict exists $described $name]} {
    continue
  }
  dict set described $name 1
  set flags {}
  set clock_pins {}
  set lib_cell [get_lib_cells -quiet */$name]
  if {[llength $lib_cell] > 0} {
    set lib_cell [lindex $lib_cell 0]
    foreach property {is_buffer is_inverter is_clock_gate is_sequential is_memory} {
      if {[get_property $lib_cell $property]} {
        lappend flags [string range $property 3 end]
      }
    }
    set inputs 0
    set constant 0
    foreach port [get_lib_pins -quiet [get_full_name $lib_cell]/*] {
      switch [get_property $port direction] {
        input {
          incr inputs
          if {[get_property $port is_clock]} {
            lappend clock_pins [get_property $port name]
          }
        }
        output {
          if {[get_property $port function] in {0 1}} {
            set constant 1
          }
        }
      }
    }
    if {$constant && $inputs == 0} {
      lappend flags tie
    }
  } else {
    lappend flags no_liberty
  }
  puts $out [join [list master $name [$master getType] $signals [join $flags ,] [join $clock_pins ,]] \t]
}

# INSTANCES AND CONNECTIONS
foreach inst [$block getInsts] {
  puts $out [join [list instance [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]] \t]
  if {!$with_pins} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]] \t]
  }
}
if {$with_pins} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $out [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] \t]
    }
  }
  read_sdc $::env(SDC_FILE)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $out [join [list clock [get_property $clock name] [get_full_name $source]] \t]
    }
  }
}

puts $out [join [list placed $placed] \t]
close $out
puts "census dump: [llength [$block getInsts]] instances, $placed placed cells, [file tail $input]"
