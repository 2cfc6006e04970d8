# SWEEPER FORWARD BENCH
# Sweeps and updates of one word at spacings of 1 to 4 cycles, in both orders, on the histogram
# with the same-word model of the two-port macros. The histogram has no one-port macro. The
# rules take unit_expect, unit_verilate and unit_simulate from tests/unit/units.mk.
FORWARD_BUILD := build/units/forward
FORWARD_TOP := psm_hist_forward_tb
FORWARD_LIST := tests/unit/forward/forward.f
FORWARD_SOURCES := $(filter %.sv,$(shell cat $(FORWARD_LIST))) $(FORWARD_LIST)

# The simulator's command line is kept with the tools.
ifndef SIMULATE
include tools/checks.mk
endif

# The hit counts follow the UNIT line in the target's output.
forward_hits = grep -h "^sweep then update\|^update then sweep at\|^[0-9]* trials" $(1) | sed 's/^/  /'

# BENCH ON THE RTL
$(FORWARD_BUILD)/rtl/verilator/$(FORWARD_TOP): $(FORWARD_SOURCES)
	$(call unit_verilate,$(FORWARD_TOP),$(FORWARD_LIST),$(FORWARD_BUILD)/rtl/verilator)

forward-tests-verilator: $(FORWARD_BUILD)/rtl/verilator/$(FORWARD_TOP)
	@$(call unit_expect,forward bench on rtl (Verilator),PASS,$(FORWARD_BUILD)/rtl/verilator.log,$< +verilator+seed+$(UNITS_SEED))
	@$(call forward_hits,$(FORWARD_BUILD)/rtl/verilator.log)

forward-tests-sim: $(FORWARD_SOURCES)
	@$(call unit_expect,forward bench on rtl (four-state),PASS,$(FORWARD_BUILD)/rtl/sim.log,$(call unit_simulate,$(FORWARD_TOP),$(FORWARD_LIST)))
	@$(call forward_hits,$(FORWARD_BUILD)/rtl/sim.log)

forward-tests: forward-tests-verilator forward-tests-sim

# BAD COPIES
# Each is a copy of rtl/ with one patch from tests/cases/forward/, and the bench must fail on
# it: sweep_match_off lets the sweeper issue to a word updated in the three cycles before, and
# sweep_forward_off takes the sweep lane's entries out of the update lane's merge.
FORWARD_BAD := sweep_match_off sweep_forward_off

define forward_bad_rules
$(FORWARD_BUILD)/$(1)/forward.f: tests/cases/forward/$(1).patch $(FORWARD_SOURCES) $(wildcard rtl/*.sv)
	rm -rf $(FORWARD_BUILD)/$(1)/rtl
	mkdir -p $(FORWARD_BUILD)/$(1)
	cp -r rtl $(FORWARD_BUILD)/$(1)/rtl
	patch -d $(FORWARD_BUILD)/$(1) -p1 --no-backup-if-mismatch -s < tests/cases/forward/$(1).patch
	sed 's|^rtl/|$(FORWARD_BUILD)/$(1)/rtl/|' $(FORWARD_LIST) > $$@

$(FORWARD_BUILD)/$(1)/verilator/$(FORWARD_TOP): $(FORWARD_BUILD)/$(1)/forward.f
	$$(call unit_verilate,$(FORWARD_TOP),$$<,$(FORWARD_BUILD)/$(1)/verilator)

forward-bad-$(1)-verilator: forward-tests-verilator $(FORWARD_BUILD)/$(1)/verilator/$(FORWARD_TOP)
	@$$(call unit_expect,forward bench on $(1) (Verilator),FAIL,$(FORWARD_BUILD)/$(1)/verilator.log,$$(lastword $$^) +verilator+seed+$(UNITS_SEED))
	@grep -h -m3 "^ERROR" $(FORWARD_BUILD)/$(1)/verilator.log | sed 's/^/  /'

forward-bad-$(1)-sim: forward-tests-sim $(FORWARD_BUILD)/$(1)/forward.f
	@$$(call unit_expect,forward bench on $(1) (four-state),FAIL,$(FORWARD_BUILD)/$(1)/sim.log,$$(call unit_simulate,$(FORWARD_TOP),$$(lastword $$^)))
	@grep -h -m3 "^ERROR" $(FORWARD_BUILD)/$(1)/sim.log | sed 's/^/  /'

.PHONY: forward-bad-$(1)-verilator forward-bad-$(1)-sim
endef

$(foreach bad,$(FORWARD_BAD),$(eval $(call forward_bad_rules,$(bad))))

forward-tests-bad: $(foreach bad,$(FORWARD_BAD),forward-bad-$(bad)-verilator forward-bad-$(bad)-sim)

.PHONY: forward-tests forward-tests-verilator forward-tests-sim forward-tests-bad
