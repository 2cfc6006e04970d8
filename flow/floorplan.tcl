source $::env(FLOW_DIR)/common.tcl

proc place_by_query {master_pattern name_pattern x y orientation} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master_pattern match $name_pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design psm
read_sdc $::env(SDC_FILE)
set_layer_values

# Rows in a box are taken out, and the parts of each row beside it are kept. The box is one
# macro's pin-edge halo, so that no rail or via stack stands in front of its pins.
set ::pin_halos {}
proc cut_rows_in {x_low y_low x_high y_high} {
  lappend ::pin_halos [list $x_low $y_low $x_high $y_high]
}

proc cut_pin_halos {} {
  set block [ord::get_db_block]
  set removed 0
  foreach box $::pin_halos {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMax] <= $y_low || [$bounds yMin] >= $y_high} continue
      if {[$bounds xMax] <= $x_low || [$bounds xMin] >= $x_high} continue
      set site [$row getSite]
      set step [$site getWidth]
      set name [$row getName]
      set origin_y [$bounds yMin]
      set orient [$row getOrient]
      set row_low [$bounds xMin]
      set row_high [$bounds xMax]
      odb::dbRow_destroy $row
      incr removed
      set left_sites [expr {($x_low - $row_low) / $step}]
      if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $row_low $origin_y $orient HORIZONTAL $left_sites $step
      }
      set right_start [expr {$row_low + (($x_high - $row_low + $step - 1) / $step) * $step}]
      set right_sites [expr {($row_high - $right_start) / $step}]
      if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient HORIZONTAL $right_sites $step
      }
    }
  }
  puts "pin-edge halos: [llength $::pin_halos], rows cut: $removed"
}

# OUTLINE, MACROS AND PIN REGIONS
set objects $::env(STAGE_OUTPUT)/objects.tcl
puts [exec python3 $::env(FLOW_DIR)/floorplan.py --netlist $::env(NETLIST) --lef $tech_lef $cell_lef {*}$macro_lefs --output $objects]
source $objects

# TRACKS
# The kit's own tracks miss the cell pins, so every signal layer takes the cells' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# HALOS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_PINLESS)
cut_pin_halos

# PINS
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage
