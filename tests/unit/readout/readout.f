--timescale 1ns/1ps
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_readout.sv
tests/unit/readout/psm_readout_tb.sv
