source $::env(TECH_TCL)
set top $::env(TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $synth_dont_use $lib_files(slow)
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_layer_values

# RULES
# Registers keep their names and polarity so that the sign-off RTL check and the
# equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

# SOURCES
read_rtl -top $top -library_dir $::env(RTL_DIR) {*}$::env(RTL_FILES)
link_design $top

# The RTL instantiates every clock gate, and an enable that is constant must not fold one away.
set_dont_touch [get_cells -hierarchical *.u_icg]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out/stages

# OUTPUTS
write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 50 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_estimate > $out/estimate.rpt

# WORST PATH OF EACH UNIT
set units {}
foreach cell [get_cells *.*] {
  dict set units [lindex [split [get_property $cell name] .] 0] 1
}
report_checks -path_count 1 -format end > $out/units.rpt
foreach unit [lsort [dict keys $units]] {
  report_checks -to [get_cells $unit.*] -format end -path_count 3 >> $out/units.rpt
}
