--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_masks.sv
tests/unit/trigger/psm_trigger_tb.sv
