source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)

foreach file $lib_files(typ) {
  read_liberty $file
}
read_db $::env(VIEWS_INPUT)
set out $::env(VIEWS_OUTPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABSTRACT
# Metal1 to Metal5 are blocked over the whole block. TopMetal1 holds only the supply
# straps, which are the pins, so its full-block obstruction is replaced by the space
# between them, kept one spacing away. A via from the chip's TopMetal2 grid then lands
# on a pin and never touches an obstruction.
write_abstract_lef -bloat_occupied_layers $out/psm.lef.full

set supply_layer [$tech findLayer TopMetal1]
set spacing [$supply_layer getSpacing]
set pin_area [odb::newSetFromRect 0 0 0 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $supply_layer} continue
      set pin_area [odb::orSet $pin_area [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
set die [$block getDieArea]
set free_area [odb::subtractSet \
  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::bloatSet $pin_area $spacing]]

set units [$block getDbUnitsPerMicron]
set obstruction "    LAYER TopMetal1 ;\n"
foreach rect [odb::getRectangles $free_area] {
  append obstruction [format "     RECT  %g %g %g %g ;\n" \
    [expr {double([$rect xMin]) / $units}] [expr {double([$rect yMin]) / $units}] \
    [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
}

set file [open $out/psm.lef.full]
set lef ""
set section ""
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if {[regexp {^\s*(OBS|END)\s*$} $line -> keyword]} {
    set section [expr {$keyword eq "OBS" ? "obs" : ""}]
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set section [expr {$name eq "TopMetal1" ? "supply" : "obs"}]
    if {$section eq "supply"} {
      append lef $obstruction
      continue
    }
  }
  if {$section ne "supply"} {
    append lef $line "\n"
  }
}
close $file
if {[string first $obstruction $lef] < 0} {
  error "views: the abstract has no TopMetal1 obstruction to replace"
}
if {[string first "LAYER TopMetal2" $lef] >= 0} {
  error "views: the abstract holds TopMetal2 shapes, which belong to the chip"
}
set file [open $out/psm.lef w]
puts -nonewline $file $lef
close $file
file delete $out/psm.lef.full

# NETLISTS
# Fill cells carry no function and no timing, so they stay in the GDS only.
write_verilog -remove_cells $fill_cells $out/psm.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/psm_pg.v

# PARASITICS
# Extraction takes each cut's resistance from the database, so the cuts are set to the
# technology LEF's values first, as sign-off does.
set_extraction_cuts

if {![info exists rcx_rules]} {
  set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/psm_rcnom.spef

# The rules hold a single nominal model. The minimum and maximum corners scale every
# capacitance by the spread that sign-off applies to these rules (0.88 and 1.12), which
# the SPEF capacitance unit carries without rewriting each value.
set file [open $out/psm_rcnom.spef]
set spef [read $file]
close $file
foreach {corner scale} {rcmin 0.88 rcmax 1.12} {
  if {[regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "views: psm_rcnom.spef has no capacitance unit of 1 PF"
  }
  set file [open $out/psm_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
