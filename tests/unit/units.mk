UNITS_BUILD ?= build/units
UNITS_THREADS ?= 2
UNITS_SEED ?= 1

# The simulator's command line is kept with the tools.
ifndef SIMULATE
include tools/checks.mk
endif

# BENCHES
UNIT_BENCHES := masks sweep ring ring_image readout ingest crossing
UNIT_TOP_masks := psm_masks_tb
UNIT_TOP_sweep := psm_hist_sweep_tb
UNIT_TOP_ring := psm_ring_tb
UNIT_TOP_ring_image := psm_ring_image_tb
UNIT_TOP_readout := psm_readout_tb
UNIT_TOP_ingest := psm_ingest_tb
UNIT_TOP_crossing := psm_crossing_tb
UNIT_LIST_masks := tests/unit/masks/masks.f
UNIT_LIST_sweep := tests/unit/sweep/sweep.f
UNIT_LIST_ring := tests/unit/ring/ring.f
UNIT_LIST_ring_image := tests/unit/ring/ring_image.f
UNIT_LIST_readout := tests/unit/readout/readout.f
UNIT_LIST_ingest := tests/unit/ingest/ingest.f
UNIT_LIST_crossing := tests/unit/ring/crossing.f

# MUTANTS
# Survivors of the top-level bench, each with the unit bench that must kill it. The numbers
# are those of the sign-off draw on the RTL with the held trigger.
UNIT_MUTANTS := 20 90 107 108
UNIT_KILLER_20 := sweep
UNIT_KILLER_90 := readout
UNIT_KILLER_107 := ring_image
UNIT_KILLER_108 := sweep

# Mask 3's count gate held shut survived the draw of release 1.3 and is no longer drawn,
# and the masks bench still has to kill it.
UNIT_MUTANTS += mask3_gate
UNIT_KILLER_mask3_gate := masks

# The overlap buffer's old read start, which waited for sample 240 of block g+1 before
# point 0 of frame g, drops samples of a strobe inside the tolerance.
UNIT_MUTANTS += ingest_start
UNIT_KILLER_ingest_start := ingest

# The old receiver of the crossing takes the first word after its reset, which the sender
# loaded before or early in that reset, and carries out a command written in the reset.
UNIT_MUTANTS += first_word
UNIT_KILLER_first_word := crossing

# RUN AND JUDGE
# $(call unit_expect,name,PASS or FAIL,log,command): a run passes on exit 0 with a PASS line
# and fails on a non-zero exit with a FAIL line, and anything else ends the target in error.
unit_expect = mkdir -p $(dir $(3)); start=$$(date +%s%N); $(4) > $(3) 2>&1; status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $(2) = PASS ]; then test $$status -eq 0; else test $$status -ne 0; fi && grep -q "^UNIT $(2)" $(3) \
	&& echo "$(1): $$(grep -h -m1 '^UNIT' $(3)) ($$ms ms)" \
	|| { echo "$(1): expected UNIT $(2), exit $$status after $$ms ms:"; tail -20 $(3); exit 1; }

unit_verilate = mkdir -p $(3) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNITS_THREADS) \
	--top-module $(1) -Mdir $(3) -o $(1) -f $(2) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }

unit_simulate = $(SIMULATE) --seed $(UNITS_SEED) --top $(1) -f $(2)

unit_sources = $(filter %.sv,$(shell cat $(1))) $(1)

# BENCH RULES
define unit_bench_rules
$(UNITS_BUILD)/$(1)/verilator/$(UNIT_TOP_$(1)): $(call unit_sources,$(UNIT_LIST_$(1)))
	$$(call unit_verilate,$(UNIT_TOP_$(1)),$(UNIT_LIST_$(1)),$(UNITS_BUILD)/$(1)/verilator)

unit-$(1)-verilator: $(UNITS_BUILD)/$(1)/verilator/$(UNIT_TOP_$(1))
	@$$(call unit_expect,$(1) bench on rtl (Verilator),PASS,$(UNITS_BUILD)/$(1)/verilator.log,$$< +verilator+seed+$(UNITS_SEED))

unit-$(1)-sim:
	@$$(call unit_expect,$(1) bench on rtl (four-state),PASS,$(UNITS_BUILD)/$(1)/sim.log,$$(call unit_simulate,$(UNIT_TOP_$(1)),$(UNIT_LIST_$(1))))

.PHONY: unit-$(1)-verilator unit-$(1)-sim
endef

$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_bench_rules,$(bench))))

# MUTANT RULES
# The mutant is a copy of rtl/ with its patch applied, and its file list is the bench's
# with the RTL taken from that copy.
define unit_mutant_rules
$(UNITS_BUILD)/mutant_$(1)/bench.f: tests/cases/mutants/$(1).patch $(call unit_sources,$(UNIT_LIST_$(UNIT_KILLER_$(1))))
	rm -rf $(UNITS_BUILD)/mutant_$(1)/rtl
	mkdir -p $(UNITS_BUILD)/mutant_$(1)
	cp -r rtl $(UNITS_BUILD)/mutant_$(1)/rtl
	patch -d $(UNITS_BUILD)/mutant_$(1) -p1 --no-backup-if-mismatch -s < tests/cases/mutants/$(1).patch
	sed 's|^rtl/|$(UNITS_BUILD)/mutant_$(1)/rtl/|' $(UNIT_LIST_$(UNIT_KILLER_$(1))) > $$@

$(UNITS_BUILD)/mutant_$(1)/verilator/$(UNIT_TOP_$(UNIT_KILLER_$(1))): $(UNITS_BUILD)/mutant_$(1)/bench.f
	$$(call unit_verilate,$(UNIT_TOP_$(UNIT_KILLER_$(1))),$$<,$(UNITS_BUILD)/mutant_$(1)/verilator)

unit-mutant-$(1)-verilator: unit-$(UNIT_KILLER_$(1))-verilator $(UNITS_BUILD)/mutant_$(1)/verilator/$(UNIT_TOP_$(UNIT_KILLER_$(1)))
	@$$(call unit_expect,mutant $(1) (Verilator),FAIL,$(UNITS_BUILD)/mutant_$(1)/verilator.log,$$(lastword $$^) +verilator+seed+$(UNITS_SEED))

unit-mutant-$(1)-sim: unit-$(UNIT_KILLER_$(1))-sim $(UNITS_BUILD)/mutant_$(1)/bench.f
	@$$(call unit_expect,mutant $(1) (four-state),FAIL,$(UNITS_BUILD)/mutant_$(1)/sim.log,$$(call unit_simulate,$(UNIT_TOP_$(UNIT_KILLER_$(1))),$$(lastword $$^)))

.PHONY: unit-mutant-$(1)-verilator unit-mutant-$(1)-sim
endef

$(foreach mutant,$(UNIT_MUTANTS),$(eval $(call unit_mutant_rules,$(mutant))))

# TARGETS
unit-benches: $(foreach bench,$(UNIT_BENCHES),unit-$(bench)-verilator unit-$(bench)-sim)

unit-mutants: $(foreach mutant,$(UNIT_MUTANTS),unit-mutant-$(mutant)-verilator unit-mutant-$(mutant)-sim)

.PHONY: unit-benches unit-mutants
