--timescale 1ns/1ps
rtl/psm_pkg.sv
rtl/psm_reset_sync.sv
rtl/psm_clock_gate.sv
tests/unit/ring/sg13g2_slgcp_1.sv
rtl/psm_sram_2p.sv
rtl/psm_ingest.sv
tests/collision/sram_2p_collision.sv
tests/unit/ingest/psm_ingest_tb.sv
