--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_clock_gate.sv
tests/unit/datapath/sg13g2_slgcp_1.sv
rtl/psm_fft_stage.sv
tests/unit/fft/psm_fft_stage_tb.sv
