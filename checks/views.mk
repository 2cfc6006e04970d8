# VIEW CHECKS
VIEWS_CHECK := build/views_check$(if $(PRODUCT),-$(PRODUCT))
VIEWS_CHECK_THREADS ?= 4
VIEWS_CHECK_RUN := python3 checks/run_check.py
VIEWS_CASES := tests/cases/views
VIEWS_BAD := $(VIEWS_CHECK)/bad

ABSTRACT_OPTIONS = --def $(RESULTS)/final/psm.def --blocked Metal1 Metal2 Metal3 Metal4 Metal5 \
  --supply TopMetal1 --free TopMetal2
MODEL_OPTIONS = --views $(VIEWS_DIR) --tech $(TECH_FILE) --top $(VIEWS_CASES)/psm_views_top.v \
  --sdc $(VIEWS_CASES)/psm_views_top.sdc --tool "$(LAYOUT_TOOL)" --threads $(VIEWS_CHECK_THREADS)
model_corner = --corner $(1):$($(1)_CORNER):$($(1)_RC)
CONSTRAINT_OPTIONS = --netlist $(VIEWS_DIR)/psm.v --tech $(TECH_FILE) --tool "$(LAYOUT_TOOL)" \
  --threads $(VIEWS_CHECK_THREADS)

# ABSTRACT
# The abstract is held against the final DEF.
check-views-abstract:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_CHECK)/abstract/check.log --timeout 300 \
	  -- python3 checks/views_abstract.py --lef $(VIEWS_DIR)/psm.lef $(ABSTRACT_OPTIONS)

# TIMING MODELS
# Each corner's model and the flat netlist with that corner's parasitics are timed in the
# test top, one session each.
check-views-models:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_CHECK)/models/check.log --timeout 1800 \
	  -- python3 checks/views_models.py $(MODEL_OPTIONS) $(foreach corner,$(VIEW_CORNERS),$(call model_corner,$(corner))) \
	  --out $(VIEWS_CHECK)/models

# CONSTRAINT VIEWS
# Each mode's view of both speed grades is read against the routed netlist.
check-views-constraints:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_CHECK)/constraints/check.log --timeout 600 \
	  -- python3 checks/views_constraints.py $(SDC_VIEWS) $(CONSTRAINT_OPTIONS) --out $(VIEWS_CHECK)/constraints

VIEWS_CHECKS := check-views-abstract check-views-models check-views-constraints

# Every part runs and prints its own PASS or FAIL line.
check-views:
	@status=0; for part in $(VIEWS_CHECKS); do $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

# REBUILD
# Two builds of the views from the same final database must agree, byte for byte but for
# Liberty figures, which may move by 1%. The database is taken as it stands.
check-views-rebuild:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_CHECK)/rebuild.log --timeout 1200 --require $(VIEWS_INPUT) \
	  -- sh -c 'rm -rf $(VIEWS_CHECK)/rebuild && for build in first second; do \
	  $(MAKE) --no-print-directory views -o $(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_CHECK)/rebuild/$$build \
	  VIEWS_WORK=$(VIEWS_CHECK)/rebuild/$${build}_work || exit 1; done && \
	  python3 checks/views_rebuild.py $(VIEWS_CHECK)/rebuild/first $(VIEWS_CHECK)/rebuild/second \
	  --files $(notdir $(ALL_VIEWS))'

# BAD INPUTS
# Each part must refuse a copy of a good view with one fault put in at run time.
check-views-abstract-bad:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_BAD)/abstract.log --timeout 300 \
	  --expect-fail "pin smp_valid differs in layer or place" \
	  -- sh -c 'python3 checks/views_bad.py lef --pin smp_valid $(VIEWS_DIR)/psm.lef $(VIEWS_BAD)/psm.lef && \
	  python3 checks/views_abstract.py --lef $(VIEWS_BAD)/psm.lef $(ABSTRACT_OPTIONS)'

SCALED_MODEL = $(VIEWS_BAD)/psm_$(typ_CORNER).lib
scale_arc = python3 checks/views_bad.py liberty --pin rd_valid --timing-type rising_edge --scale 1.02 \
  $(VIEWS_DIR)/psm_$(typ_CORNER).lib $(SCALED_MODEL)

check-views-models-bad:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_BAD)/models.log --timeout 900 \
	  --expect-fail "differ by more than 10 ps" \
	  -- sh -c '$(scale_arc) && python3 checks/views_models.py $(MODEL_OPTIONS) $(call model_corner,typ) \
	  --model typ=$(SCALED_MODEL) --out $(VIEWS_BAD)/models'

check-views-constraints-bad:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_BAD)/constraints.log --timeout 300 \
	  --expect-fail "port 'psm_missing_port' not found" \
	  -- sh -c 'python3 checks/views_bad.py sdc --port psm_missing_port $(VIEWS_DIR)/psm_$(VIEW_MODEL_MODE).sdc \
	  $(VIEWS_BAD)/psm_$(VIEW_MODEL_MODE).sdc && python3 checks/views_constraints.py $(VIEWS_BAD)/psm_$(VIEW_MODEL_MODE).sdc \
	  $(CONSTRAINT_OPTIONS) --out $(VIEWS_BAD)/constraints'

check-views-rebuild-bad:
	@$(VIEWS_CHECK_RUN) $@ --log $(VIEWS_BAD)/rebuild.log --timeout 300 --expect-fail "figure .* against .* at line" \
	  -- sh -c '$(scale_arc) && python3 checks/views_rebuild.py $(VIEWS_DIR) $(VIEWS_BAD) --files $(notdir $(SCALED_MODEL))'

VIEWS_CHECK_CASES := check-views-abstract-bad check-views-models-bad check-views-constraints-bad check-views-rebuild-bad

check-views-bad:
	@status=0; for case in $(VIEWS_CHECK_CASES); do $(MAKE) --no-print-directory $$case || status=1; done; exit $$status

.PHONY: check-views check-views-bad check-views-rebuild $(VIEWS_CHECKS) $(VIEWS_CHECK_CASES)
