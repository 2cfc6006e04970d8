rtl/psm_pkg.sv
rtl/psm_reset_sync.sv
rtl/psm_clock_gate.sv
rtl/psm_sram_2p.sv
rtl/psm_ingest.sv
tests/unit/ring/psm_ingest_tb.sv
