# TESTS OF THE HELD TRIGGER
# The six tests of the held trigger run on the RTL at the period of each speed grade, and the
# unit bench covers the cycles that the ports cannot align: an ack in the cycle of a firing and
# in the trigger's first cycle. The sign-off bench runs the same six as its second bench.
TRIGGER_TESTS := trig_ack trig_ack_idle trig_rearm trig_core_reset trig_ring_reset trig_reset_access
TRIGGER_PERIODS := 9.765625 8.138021
TRIGGER_BUILD := build/trigger
TRIGGER_UNIT_LIST := tests/unit/trigger/trigger.f

trigger_bench = $(SIMULATE) --top psm_tb $(SRAM_MODELS) $(CELL_MODELS) $(1) tb/psm_tb.sv +test=$(2) +period_ns=$(3)

# $(call bench_expect,label,PASS or FAIL,log,command): the run's last BENCH line must be the one expected.
bench_expect = mkdir -p $(dir $(3)); $(4) > $(3) 2>&1; \
	result=$$(grep -o "BENCH [A-Z]*" $(3) | tail -1); \
	if [ "$$result" = "BENCH $(2)" ]; then echo "$(1): $$result as expected"; \
	else echo "$(1): expected BENCH $(2), got '$$result'"; tail -5 $(3); exit 1; fi

# $(call trigger_runs,label,PASS or FAIL,RTL files,log folder,unit bench list,unit bench options)
trigger_runs = status=0; \
	for period in $(TRIGGER_PERIODS); do for test in $(TRIGGER_TESTS); do \
	  ( $(call bench_expect,$$test at $$period ns on $(1),$(2),$(4)/$$period/$$test.log,$(call trigger_bench,$(3),$$test,$$period)) ) || status=1; \
	done; done; \
	( $(call unit_expect,trigger unit bench on $(1),$(2),$(4)/unit.log,$(call unit_simulate,psm_trigger_tb,$(5)) $(6)) ) || status=1; \
	exit $$status

trigger-tests: $(RTL_FILES) tb/psm_tb.sv $(call unit_sources,$(TRIGGER_UNIT_LIST))
	@$(call trigger_runs,the RTL,PASS,$(RTL_FILES),$(TRIGGER_BUILD)/rtl,$(TRIGGER_UNIT_LIST),)

# BAD INPUT
# A copy of rtl/ with the one-cycle trig_pulse of release 1.2, on which every test and the
# unit bench must fail. The unit bench takes RELEASE_1_2 there, as those masks have no ack.
TRIGGER_PULSE := $(TRIGGER_BUILD)/pulse
TRIGGER_PULSE_PATCH := tests/cases/trigger/pulse_trigger.patch
TRIGGER_PULSE_FILES := $(patsubst rtl/%,$(TRIGGER_PULSE)/rtl/%,$(RTL_FILES))

$(TRIGGER_PULSE)/trigger.f: $(TRIGGER_PULSE_PATCH) $(wildcard rtl/*.sv) $(TRIGGER_UNIT_LIST)
	rm -rf $(TRIGGER_PULSE)
	mkdir -p $(TRIGGER_PULSE)
	cp -r rtl $(TRIGGER_PULSE)/rtl
	patch -d $(TRIGGER_PULSE) -p1 --no-backup-if-mismatch -s < $(TRIGGER_PULSE_PATCH)
	sed 's#^rtl/#$(TRIGGER_PULSE)/rtl/#' $(TRIGGER_UNIT_LIST) > $@

trigger-tests-bad: $(TRIGGER_PULSE)/trigger.f tb/psm_tb.sv
	@$(call trigger_runs,the release 1.2 pulse,FAIL,$(TRIGGER_PULSE_FILES),$(TRIGGER_PULSE)/runs,$<,-DRELEASE_1_2)

.PHONY: trigger-tests trigger-tests-bad
