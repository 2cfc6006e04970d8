source $::env(TECH_TCL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(OPENS_DEF)
set_extraction_cuts
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OPENS_SPEF)
