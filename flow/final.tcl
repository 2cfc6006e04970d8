source $::env(FLOW_DIR)/common.tcl
open_stage 1 {
  set_extraction_cuts
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
}

set out $::env(STAGE_OUTPUT)
save_stage
write_verilog $out/psm.v

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $out/psm.spef

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $out/antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# GDS
set ::env(MERGE_TECH_LEF) $tech_lef
set ::env(MERGE_CELL_LEFS) [concat $cell_lef $macro_lefs]
set ::env(MERGE_GDS_FILES) $gds_files
set ::env(MERGE_LAYER_MAP) $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set ::env(MERGE_DEF) $out/psm.def
set ::env(MERGE_GDS) $out/psm_merged.gds
puts [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/merge_gds.py]

# FILL
# The abstract blocks Metal1 to Metal5 and TopMetal1 to the chip, so the block meets the
# kit's density rules with fill of its own, drawn into the GDS only.
puts [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/density_fill.py --gds $out/psm_merged.gds \
  --out $out/psm.gds --report $out/fill_report.txt --threads $::env(LAYOUT_THREADS)]
file delete $out/psm_merged.gds
