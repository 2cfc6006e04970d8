--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_sram_2p.sv
rtl/psm_hist_ctrl.sv
rtl/psm_hist_clear.sv
rtl/psm_hist_sweep.sv
rtl/psm_hist_pipe.sv
rtl/psm_hist.sv
tests/collision/sram_2p_collision.sv
tests/unit/forward/psm_hist_forward_tb.sv
