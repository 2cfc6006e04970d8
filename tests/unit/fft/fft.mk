FFT_UNIT_BUILD ?= build/fft/unit
FFT_UNIT_THREADS ?= 2
FFT_UNIT_SEED ?= 1
FFT_UNIT_LIST := tests/unit/fft/fft.f
FFT_UNIT_SOURCES := $(filter %.sv,$(shell cat $(FFT_UNIT_LIST))) $(FFT_UNIT_LIST)
FFT_UNIT_BINARY := $(FFT_UNIT_BUILD)/verilator/psm_fft_stage_tb

# The simulator's command line is kept with the tools.
ifndef SIMULATE
include tools/checks.mk
endif

FFT_UNIT_SIMULATE = $(SIMULATE) --seed $(FFT_UNIT_SEED) --top psm_fft_stage_tb -f $(FFT_UNIT_LIST)

# RUN AND JUDGE
# $(call fft_unit_expect,PASS or FAIL,log,command): a run passes on exit 0 with a PASS line
# and fails on a non-zero exit with a FAIL line, and anything else ends the target in error.
fft_unit_expect = mkdir -p $(dir $(2)); $(3) > $(2) 2>&1; status=$$?; grep -h "^UNIT" $(2); \
	if [ $(1) = PASS ]; then test $$status -eq 0; else test $$status -ne 0; fi && grep -q "^UNIT $(1)" $(2) \
	|| { echo "expected UNIT $(1), exit $$status:"; tail -20 $(2); exit 1; }

.PHONY: fft-unit fft-unit-bad fft-unit-verilator fft-unit-sim fft-unit-bad-verilator fft-unit-bad-sim

fft-unit: fft-unit-verilator fft-unit-sim

fft-unit-bad: fft-unit-bad-verilator fft-unit-bad-sim

$(FFT_UNIT_BINARY): $(FFT_UNIT_SOURCES)
	mkdir -p $(FFT_UNIT_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(FFT_UNIT_THREADS) \
		--top-module psm_fft_stage_tb -Mdir $(FFT_UNIT_BUILD)/verilator -o psm_fft_stage_tb \
		-f $(FFT_UNIT_LIST) > $(FFT_UNIT_BUILD)/verilator_build.log 2>&1 \
		|| { tail -20 $(FFT_UNIT_BUILD)/verilator_build.log; exit 1; }

fft-unit-verilator: $(FFT_UNIT_BINARY)
	@$(call fft_unit_expect,PASS,$(FFT_UNIT_BUILD)/verilator.log,$(FFT_UNIT_BINARY) +verilator+seed+$(FFT_UNIT_SEED))

fft-unit-sim:
	@$(call fft_unit_expect,PASS,$(FFT_UNIT_BUILD)/sim.log,$(FFT_UNIT_SIMULATE))

# The model's delay line is one word longer here, and the bench must report it.
fft-unit-bad-verilator: $(FFT_UNIT_BINARY)
	@$(call fft_unit_expect,FAIL,$(FFT_UNIT_BUILD)/verilator_bad.log,$(FFT_UNIT_BINARY) +verilator+seed+$(FFT_UNIT_SEED) +long_reference)

fft-unit-bad-sim:
	@$(call fft_unit_expect,FAIL,$(FFT_UNIT_BUILD)/sim_bad.log,$(FFT_UNIT_SIMULATE) +long_reference)
