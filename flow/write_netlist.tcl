source $::env(FLOW_DIR)/common.tcl
read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST_OUT)
