# PROJECT CHECKS
POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 2
CHECK_SEED ?= 1
CHECKS_BUILD := build/checks$(if $(PRODUCT),-$(PRODUCT))
CHECK_RUN := python3 checks/run_check.py
CASES := tests/cases/checks

# MODELS
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,2P_512x32 2P_256x32 1P_64x64 2P_1024x32,$(SRAM_MODEL_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.v)
CELL_MODELS := -v $(CELL_MODEL_DIR)/sg13g2_udp.v -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SIMULATE := $(POPPY) sim -DFUNCTIONAL --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED)
GATE_SIMULATE := $(SIMULATE) -nospecify

# FOUR-STATE SIMULATION
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= $(BUILD)/synth/$(TOP).v
XPROP_TB := checks/xprop_tb.sv
xprop_command = $(1) --top psm_xprop_tb $(2) $(SRAM_MODELS) $(CELL_MODELS) $(XPROP_TB)

check-xprop:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/xprop/rtl.log --timeout 900 $(addprefix --require ,$(XPROP_RTL) $(SRAM_MODELS)) \
	  -- $(call xprop_command,$(SIMULATE),$(XPROP_RTL))

check-xprop-gates:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/xprop/gates.log --timeout 1200 --require $(XPROP_NETLIST) \
	  -- $(call xprop_command,$(GATE_SIMULATE),$(XPROP_NETLIST))

check-xprop-bad:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/xprop/bad.log --timeout 900 --expect-fail "unknown in [0-9]+ samples" \
	  --require $(CASES)/reset_sync_unreset.sv \
	  -- $(call xprop_command,$(SIMULATE),$(subst rtl/psm_reset_sync.sv,$(CASES)/reset_sync_unreset.sv,$(XPROP_RTL)))

# SCAN SHIFT
SCAN_NETLIST ?= $(RESULTS)/final/$(TOP).v
SCAN_CHAIN_FILE ?= $(RESULTS)/scan_stitch/chains.txt
scan_command = sh -c 'python3 checks/scan_chains.py $(1) $(if $(2),--chain-file $(2)) --testbench $(3) && \
  $(GATE_SIMULATE) --top psm_scan_tb $(1) $(SRAM_MODELS) $(CELL_MODELS) $(3)'

check-scan:
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/scan/scan.log --timeout 1200 --require $(SCAN_NETLIST) --require $(SCAN_CHAIN_FILE) \
	  -- $(call scan_command,$(SCAN_NETLIST),$(SCAN_CHAIN_FILE),$(CHECKS_BUILD)/scan/psm_scan_tb.sv)

check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/scan/stuck.log --timeout 600 --expect-fail "1 of 9 chains do not shift" \
	  -- $(call scan_command,$(CASES)/scan_stuck_flop.v,,$(CHECKS_BUILD)/scan/stuck_tb.sv)

check-scan-bad-trace:
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/scan/broken.log --timeout 600 --expect-fail "chain 2 is broken" \
	  -- $(call scan_command,$(CASES)/scan_broken_chain.v,,$(CHECKS_BUILD)/scan/broken_tb.sv)

check-scan-bad-unchained:
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/scan/unchained.log --timeout 600 --expect-fail "1 flops are neither on a chain nor spares" \
	  -- $(call scan_command,$(CASES)/scan_unchained_flop.v,,$(CHECKS_BUILD)/scan/unchained_tb.sv)

# FLOW RESULTS
FLOW_RESULTS_OPTIONS = --results $(RESULTS) --tech $(TECH_DIR)/tech.tcl --sdc $(FUNC_SDC) --threads $(CHECK_THREADS) \
  --tool "$(LAYPNR) -exit" $(FLOW_RESULTS_LISTED_MISSES:%=--listed-miss %)

check-flow-results:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/flow/check.log --timeout 1800 \
	  -- python3 checks/flow_results.py $(FLOW_RESULTS_OPTIONS) --out $(CHECKS_BUILD)/flow

check-flow-results-bad:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/flow_bad/check.log --timeout 1800 --expect-fail "signal-net capacitance is" \
	  --require $(CASES)/layer_rc_half.tcl \
	  -- python3 checks/flow_results.py $(FLOW_RESULTS_OPTIONS) --out $(CHECKS_BUILD)/flow_bad \
	  --rc-override $(CASES)/layer_rc_half.tcl

# A listed miss that is met fails: the post-route margin is met, so listing it must fail.
check-flow-results-bad-listed:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/flow_bad_listed/check.log --timeout 1800 --expect-fail "listed miss no longer stands" \
	  -- python3 checks/flow_results.py $(FLOW_RESULTS_OPTIONS) --listed-miss eco --out $(CHECKS_BUILD)/flow_bad_listed

# CLOCK TARGETS
CLOCK_TARGETS_OPTIONS = --results $(RESULTS) --tech $(TECH_DIR)/tech.tcl --sdc $(FUNC_SDC) --threads $(CHECK_THREADS) \
  --tool "$(LAYPNR) -exit" $(CLOCK_SKEW_AIM:%=--skew-aim %)

check-clock-targets:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/clock/check.log --timeout 1200 \
	  -- python3 checks/clock_targets.py $(CLOCK_TARGETS_OPTIONS) --out $(CHECKS_BUILD)/clock

check-clock-targets-bad:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/clock_bad/check.log --timeout 1200 --expect-fail "clk .* skew [0-9]+ ps over 20 ps" \
	  --require $(CASES)/clock_targets_tight.rst \
	  -- python3 checks/clock_targets.py $(CLOCK_TARGETS_OPTIONS) --out $(CHECKS_BUILD)/clock_bad \
	  --plan $(CASES)/clock_targets_tight.rst

check-clock-targets-bad-aim:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/clock_bad_aim/check.log --timeout 1200 --expect-fail "clk routed slow skew [0-9]+ ps over the aim of 50 ps" \
	  -- python3 checks/clock_targets.py $(CLOCK_TARGETS_OPTIONS) --out $(CHECKS_BUILD)/clock_bad_aim --skew-aim clk:slow:0.050

check-clock-targets-bad-group:
	@$(CHECK_RUN) $@ --log $(CHECKS_BUILD)/clock_bad_group/check.log --timeout 1200 --expect-fail "port .* outside 0 to 100 ps" \
	  --require $(CASES)/clock_targets_port.rst \
	  -- python3 checks/clock_targets.py $(CLOCK_TARGETS_OPTIONS) --out $(CHECKS_BUILD)/clock_bad_group \
	  --plan $(CASES)/clock_targets_port.rst

# ALL
# Use make -k to run every check past the first failure.
CHECKS := check-xprop check-xprop-gates check-scan check-flow-results check-clock-targets check-views
CHECK_CASES := check-xprop-bad check-scan-bad check-scan-bad-trace check-scan-bad-unchained check-flow-results-bad check-flow-results-bad-listed check-clock-targets-bad \
  check-clock-targets-bad-group check-clock-targets-bad-aim check-views-bad

checks: $(CHECKS)

check-cases: $(CHECK_CASES)

.PHONY: $(CHECKS) $(CHECK_CASES) checks check-cases
