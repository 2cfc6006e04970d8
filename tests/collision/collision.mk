# SAME-ADDRESS SRAM RUNS
# The bench's twelve runs and the six of the held trigger run at both periods on a model of the
# two-port macros that reads X when a read meets a write of its word. Each run is repeated on the
# kit's models, and the two output streams must be equal.
COLLISION_BUILD := build/collision
COLLISION_PERIODS := 8.138021 9.765625
COLLISION_MODEL := tests/collision/sram_2p_collision.sv
COLLISION_OUTPUT_LOG := tests/collision/output_log.sv
COLLISION_UNIT_TB := tests/collision/sram_2p_collision_tb.sv

# The one-port macro keeps the kit's model.
COLLISION_SRAM_MODELS = $(filter-out $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_%,$(SRAM_MODELS)) $(COLLISION_MODEL)

# A run is its plusargs with commas for spaces, and its name is the test.
collision_comma := ,
COLLISION_BENCH_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
COLLISION_RUNS = $(COLLISION_BENCH_RUNS) $(TRIGGER_TESTS:%=+test=%)$(if $(TRIGGER_TESTS),,$(error the case list needs flow/trigger_tests.mk))

# $(call collision_bench,SRAM models,RTL files,plusargs,period,log base)
collision_bench = $(SIMULATE) --top psm_tb $(1) $(CELL_MODELS) $(2) tb/psm_tb.sv $(COLLISION_OUTPUT_LOG) \
	$(3) +period_ns=$(4) +output_log=$(5).out > $(5).log 2>&1

bench_result = $$(grep -o "BENCH [A-Z]*" $(1).log | tail -1)
collision_count = $$(sed -n 's/^SRAM collisions: //p' $(1).log | tail -1)

# Unknown control outputs, read data while rd_valid is high, and unknown ring outputs.
unknown_outputs = $$(awk '($$2 == "core" && ($$3 $$4 $$6 ~ /x/ || ($$3 == "1" && $$7 ~ /x/))) || \
	($$2 == "ring" && $$3 $$4 ~ /x/)' $(1).out | wc -l)

# $(call collision_loop,RTL files,log folder,judge): runs every case at each period
collision_loop = for period in $(COLLISION_PERIODS); do for run in $(COLLISION_RUNS); do \
	  plusargs=$$(echo $$run | tr '$(collision_comma)' ' '); name=$${run%%$(collision_comma)*}; name=$${name\#+test=}; \
	  base=$(2)/$$period/$$name; mkdir -p $(2)/$$period; \
	  start=$$(date +%s); $(call collision_bench,$(COLLISION_SRAM_MODELS),$(1),$$plusargs,$$period,$$base); \
	  seconds=$$(( $$(date +%s) - start )); result=$(call bench_result,$$base); \
	  count=$(call collision_count,$$base); count=$${count:-0}; unknown=$(call unknown_outputs,$$base); \
	  $(3); \
	done; done

# MODEL BENCH
collision-model: $(COLLISION_MODEL) $(COLLISION_UNIT_TB)
	@$(call unit_expect,collision model bench,PASS,$(COLLISION_BUILD)/model.log,$(SIMULATE) --top sram_2p_collision_tb \
	  $(COLLISION_SRAM_MODELS) $(COLLISION_UNIT_TB))

# RUNS ON THE RTL
collision_judge_rtl = $(call collision_bench,$(SRAM_MODELS),$(RTL_FILES),$$plusargs,$$period,$$base.kit); \
	kit=$(call bench_result,$$base.kit); total=$$((total + count)); \
	if cmp -s $$base.out $$base.kit.out; then same="outputs as on the kit's models"; \
	else same="outputs differ from the kit's models"; status=1; fi; \
	echo "$$name at $$period ns: $$result, $$count collisions, $$unknown unknown outputs, $$same ($$seconds s)"; \
	if [ "$$result" != "BENCH PASS" ] || [ "$$kit" != "BENCH PASS" ] || [ $$unknown -ne 0 ]; then \
	  echo "  expected BENCH PASS on both models, got '$$result' and '$$kit'"; tail -5 $$base.log; status=1; fi

collision-tests: collision-model $(RTL_FILES) tb/psm_tb.sv $(COLLISION_MODEL) $(COLLISION_OUTPUT_LOG)
	@status=0; total=0; \
	$(call collision_loop,$(RTL_FILES),$(COLLISION_BUILD)/rtl,$(collision_judge_rtl)); \
	echo "$(words $(COLLISION_PERIODS)) periods, $(words $(COLLISION_RUNS)) cases, collisions over all runs: $$total"; \
	if [ $$total -eq 0 ]; then echo "no run made a read meet a write, so the runs prove nothing"; status=1; fi; \
	exit $$status

# BAD INPUT
# A copy of rtl/ whose merge always takes the bank's read data, so a colliding word reaches the
# increment as X. At least one run must fail or show an unknown output.
COLLISION_BAD := $(COLLISION_BUILD)/no_forward
COLLISION_BAD_PATCH := tests/cases/collision/no_forward.patch
COLLISION_BAD_FILES := $(patsubst rtl/%,$(COLLISION_BAD)/rtl/%,$(RTL_FILES))

$(COLLISION_BAD)/rtl/psm_hist_pipe.sv: $(COLLISION_BAD_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(COLLISION_BAD)
	mkdir -p $(COLLISION_BAD)
	cp -r rtl $(COLLISION_BAD)/rtl
	patch -d $(COLLISION_BAD) -p1 --no-backup-if-mismatch -s < $(COLLISION_BAD_PATCH)

collision_judge_bad = echo "$$name at $$period ns: $${result:-no BENCH line}, $$count collisions, $$unknown unknown outputs ($$seconds s)"; \
	if [ "$$result" != "BENCH PASS" ] || [ $$unknown -ne 0 ]; then failed=$$((failed + 1)); fi

collision-tests-bad: $(COLLISION_BAD)/rtl/psm_hist_pipe.sv tb/psm_tb.sv $(COLLISION_MODEL) $(COLLISION_OUTPUT_LOG)
	@failed=0; \
	$(call collision_loop,$(COLLISION_BAD_FILES),$(COLLISION_BAD)/runs,$(collision_judge_bad)); \
	if [ $$failed -gt 0 ]; then echo "the merge without its forward: $$failed runs fail, as expected"; \
	else echo "the merge without its forward: every run passed, expected a failure"; exit 1; fi

.PHONY: collision-model collision-tests collision-tests-bad
