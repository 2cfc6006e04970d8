--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_sync.sv
rtl/psm_reset_sync.sv
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_cdc_handshake.sv
rtl/psm_ring_node.sv
rtl/psm_cfg_cdc.sv
tests/unit/ring/psm_ring_tb.sv
