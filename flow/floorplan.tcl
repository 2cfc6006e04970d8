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
# The halos in front of the pin edges are placement blockages of the floorplan script.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_PINLESS)

# PINS
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage
