DATAPATH_UNIT_BUILD ?= build/datapath/unit
DATAPATH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DATAPATH_UNIT_FILES := \
	rtl/psm_pkg.sv \
	rtl/psm_clock_gate.sv \
	rtl/psm_reset_sync.sv \
	rtl/psm_sram_2p.sv \
	rtl/psm_sram_1p.sv \
	rtl/psm_fft_twiddle.sv \
	rtl/psm_fft_rotator.sv \
	rtl/psm_fft_stage.sv \
	rtl/psm_fft_stage_2p.sv \
	rtl/psm_fft_stage_1p.sv \
	rtl/psm_fft.sv \
	rtl/psm_window.sv \
	rtl/psm_magnitude.sv \
	tests/unit/datapath/sg13g2_slgcp_1.sv \
	tests/unit/datapath/psm_datapath_tb.sv \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(DATAPATH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: datapath-vectors datapath-unit

datapath-vectors:
	python3 tests/unit/datapath/make_vectors.py

datapath-unit:
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 3 \
		--top-module psm_datapath_tb -Mdir $(DATAPATH_UNIT_BUILD) -o psm_datapath_tb \
		$(DATAPATH_UNIT_FILES)
	$(DATAPATH_UNIT_BUILD)/psm_datapath_tb
