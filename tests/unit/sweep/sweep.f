--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_hist_sweep.sv
tests/unit/sweep/psm_hist_sweep_tb.sv
