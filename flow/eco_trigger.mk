# METAL-ONLY ECO: TRIGGER HELD UNTIL ACK
# The frozen base keeps rtl/, tb/ and its layout scripts. The change is made on copies: the
# patches in eco/ are applied to rtl/, tb/ and design.json under $(ECO_BUILD)/src, the patched
# RTL is synthesized for the equivalence and RTL checks, and flow/eco_trigger.tcl edits the
# base's routed database onto its spare cells.
ECO_BUILD := build/psm-eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_BASE ?= $(BUILD)
ECO_DESIGN := $(ECO_BUILD)/design.json

$(ECO_DESIGN): $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/psm_tb.sv design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json > $@

eco-sources: $(ECO_DESIGN)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Synthesis of the patched RTL, the start of the equivalence check.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) RTL_DIR=$(ECO_SRC)/rtl \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_SUBMODULES=

.PHONY: eco-sources eco-synth

# ECO STAGES
# The ECO starts from the base's routed and filled database, and its final stage is the
# base's own, so that the GDS is merged and filled as the base's is.
ECO_START := $(BUILD)/fill/psm.odb
eco_route_FILES := flow/eco_trigger.tcl flow/common.tcl $(TECH_FILE) $(wildcard constraints/*.sdc) $(ECO_START)
eco_route_VARS := SPARE_PREFIX MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 \
  GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 LAYOUT_THREADS
eco_final_FILES := $(final_FILES) flow/common.tcl $(TECH_FILE) $(ECO_BUILD)/route/psm.odb
eco_final_VARS := LAYOUT_THREADS

define ECO_STAGE_RULE
$(ECO_BUILD)/$(1)/inputs.sha256: FORCE $$(filter %.odb,$$(eco_$(1)_FILES))
	@mkdir -p $$(@D)
	@{ sha256sum $$(eco_$(1)_FILES); echo '$$(foreach name,$$(eco_$(1)_VARS),$$(name)=$$($$(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/psm.odb: $(ECO_BUILD)/$(1)/inputs.sha256
	@echo "ECO stage $(1)"
	STAGE_INPUT=$(CURDIR)/$(2) STAGE_OUTPUT=$(CURDIR)/$(ECO_BUILD)/$(1) \
	  $$(LAYOUT_TOOL) $(CURDIR)/$(3) > $(ECO_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call ECO_STAGE_RULE,route,$(ECO_START),flow/eco_trigger.tcl))
$(eval $(call ECO_STAGE_RULE,final,$(ECO_BUILD)/route/psm.odb,flow/final.tcl))

eco-layout: $(ECO_BUILD)/final/psm.odb

.PHONY: eco-layout

# VIEWS OF THE ECO'D BLOCK
# The base's view rules, run on the ECO's results folder. Its final database is built by the
# ECO stages above. It is named to the view rules by its absolute path, which no stage rule
# builds, so that the views follow its date and the base's stages are never run in that folder.
ECO_VIEWS = $(MAKE) --no-print-directory $(1) RESULTS=$(ECO_BUILD) VIEWS_INPUT=$(CURDIR)/$(ECO_BUILD)/final/psm.odb

eco-views: $(ECO_BUILD)/final/psm.odb
	$(call ECO_VIEWS,views)

eco-views-commit: eco-views
	$(call ECO_VIEWS,views-commit)

.PHONY: eco-views eco-views-commit

# The layout picture of the shipped block, drawn from the ECO's final DEF as flow/stages.mk
# draws the base's.
eco-picture: $(ECO_BUILD)/final/psm.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(ECO_BUILD)/final/psm.def PICTURE=$(CURDIR)/doc/layout.png \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1

.PHONY: eco-picture

eco-check-views: eco-views
	$(call ECO_VIEWS,check-views)

.PHONY: eco-check-views

# FOUR-STATE RUN AND SCAN OF THE ECO'D BLOCK
# The patched RTL in the four-state run, where trig_pulse must be known after reset, and the
# scan chains of the ECO'd netlist, which keep the base's chain file.
eco-check-xprop: $(ECO_DESIGN)
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO_RTL_FILES)" CHECKS_BUILD=$(ECO_BUILD)/checks

eco-check-scan: $(ECO_BUILD)/final/psm.odb
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_BUILD)/final/psm.v CHECKS_BUILD=$(ECO_BUILD)/checks

.PHONY: eco-check-xprop eco-check-scan

# OWN CHECKS ON THE ECO'D DATABASE
# The flow results follow the base's stages up to its fill stage and then the ECO's route and
# final stages, and measure the ECO's final database. The clock targets take the base's tree,
# which the ECO keeps, and the ECO's routed block. The census counts the base's stages with the
# ECO's final database last, through a folder of links. The IR drop at the chip feed is the
# sign-off power check of the ECO'd block fed where the chip's straps cross its TopMetal1.
ECO_CENSUS_STAGES := $(ECO_BUILD)/census_stages

eco-check-flow-results: $(ECO_BUILD)/final/psm.odb
	$(MAKE) --no-print-directory check-flow-results FLOW_RESULTS_ECO=$(ECO_BUILD) CHECKS_BUILD=$(ECO_BUILD)/checks

# Its bad input: a copy of the ECO's stages whose route stage records another fill database
# than the base's must break the chain.
ECO_BAD_CHAIN := $(ECO_BUILD)/checks/flow_bad_chain

eco-check-flow-results-bad: $(ECO_BUILD)/final/psm.odb
	rm -rf $(ECO_BAD_CHAIN)
	mkdir -p $(ECO_BAD_CHAIN)/route $(ECO_BAD_CHAIN)/final
	ln -s $(CURDIR)/$(ECO_BUILD)/route/psm.odb $(CURDIR)/$(ECO_BUILD)/route/route.log $(ECO_BAD_CHAIN)/route/
	ln -s $(CURDIR)/$(ECO_BUILD)/final/psm.odb $(ECO_BAD_CHAIN)/final/
	cp $(ECO_BUILD)/final/inputs.sha256 $(ECO_BAD_CHAIN)/final/
	sed 's#^[0-9a-f]*\(  .*/fill/psm\.odb\)$$#0000000000000000000000000000000000000000000000000000000000000000\1#' \
	  $(ECO_BUILD)/route/inputs.sha256 > $(ECO_BAD_CHAIN)/route/inputs.sha256
	@$(CHECK_RUN) $@ --log $(ECO_BAD_CHAIN)/check.log --timeout 600 \
	  --expect-fail "route was built from another fill database" \
	  -- python3 checks/flow_results.py $(FLOW_RESULTS_OPTIONS) --eco $(ECO_BAD_CHAIN) --out $(ECO_BAD_CHAIN)/out

eco-check-clock-targets: $(ECO_BUILD)/final/psm.odb
	$(MAKE) --no-print-directory check-clock-targets CLOCK_ROUTED=$(ECO_BUILD) CHECKS_BUILD=$(ECO_BUILD)/checks

eco-census: $(ECO_BUILD)/final/psm.odb
	rm -rf $(ECO_CENSUS_STAGES)
	mkdir -p $(ECO_CENSUS_STAGES)
	for stage in $(filter-out final,$(LAYOUT_STAGES)); do ln -s $(CURDIR)/$(BUILD)/$$stage $(ECO_CENSUS_STAGES)/$$stage; done
	ln -s $(CURDIR)/$(ECO_BUILD)/final $(ECO_CENSUS_STAGES)/final
	$(MAKE) --no-print-directory census CENSUS_RESULTS=$(ECO_CENSUS_STAGES) CENSUS_DIR=$(ECO_BUILD)/census \
	  CENSUS_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json

eco-ir-feed: signoff/feed/chip.toml
	signoff run signoff/$(TOP)-eco.toml -D feed=chip --only power,ir -j $(SIGNOFF_CORES) --out build/irfeed/eco-chip

.PHONY: eco-check-flow-results eco-check-flow-results-bad eco-check-clock-targets eco-census eco-ir-feed

# TESTS OF THE CHANGE
# The six tests of the held trigger run on the patched RTL, where each must pass, and on the
# release 1.2 RTL, where each must fail. The sign-off bench takes twelve runs at most, so they
# are a second bench of the same top (signoff/psm-eco.toml) and run here too. The unit bench
# covers the cycles that the ports cannot align: an ack in the cycle of a firing and in the
# trigger's first cycle.
ECO_TESTS := trig_ack trig_ack_idle trig_rearm trig_core_reset trig_ring_reset trig_reset_access
ECO_TEST_BUILD := $(ECO_BUILD)/tests
eco_bench = $(SIMULATE) --top psm_tb $(SRAM_MODELS) $(CELL_MODELS) $(1) $(ECO_SRC)/tb/psm_tb.sv +test=$(2) +period_ns=9.765625

# $(call eco_expect,label,PASS or FAIL,log,command): the run's last BENCH line must be the one expected.
eco_expect = mkdir -p $(dir $(3)); $(4) > $(3) 2>&1; \
	result=$$(grep -o "BENCH [A-Z]*" $(3) | tail -1); \
	if [ "$$result" = "BENCH $(2)" ]; then echo "$(1): $$result as expected"; \
	else echo "$(1): expected BENCH $(2), got '$$result'"; tail -5 $(3); exit 1; fi

eco-trigger-tests: $(ECO_DESIGN)
	@status=0; for test in $(ECO_TESTS); do \
	  ( $(call eco_expect,$$test on the patched RTL,PASS,$(ECO_TEST_BUILD)/patched/$$test.log,$(call eco_bench,$(ECO_RTL_FILES),$$test)) ) || status=1; \
	  ( $(call eco_expect,$$test on the release 1.2 RTL,FAIL,$(ECO_TEST_BUILD)/release_1_2/$$test.log,$(call eco_bench,$(RTL_FILES),$$test)) ) || status=1; \
	done; \
	( $(call unit_expect,trigger unit bench on the patched RTL,PASS,$(ECO_TEST_BUILD)/unit/patched.log,$(call unit_simulate,psm_trigger_tb,tests/unit/trigger/trigger.f)) ) || status=1; \
	sed 's#^$(ECO_SRC)/rtl/#rtl/#' tests/unit/trigger/trigger.f > $(ECO_TEST_BUILD)/unit/release_1_2.f; \
	( $(call unit_expect,trigger unit bench on the release 1.2 RTL,FAIL,$(ECO_TEST_BUILD)/unit/release_1_2.log,$(call unit_simulate,psm_trigger_tb,$(ECO_TEST_BUILD)/unit/release_1_2.f) -DRELEASE_1_2) ) || status=1; \
	exit $$status

.PHONY: eco-trigger-tests
