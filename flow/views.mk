# HAND-OFF VIEWS
VIEWS_DIR := $(RESULTS)/views
VIEWS_WORK := build/views
VIEWS_INPUT := $(RESULTS)/final/psm.odb
VIEW_MODES := func shift
RC_CORNERS := rcmin rcnom rcmax

# Each timing corner is paired with its RC corner: slow with maximum, fast with minimum.
VIEW_CORNERS := slow typ fast
slow_CORNER := slow_1p08V_125C
slow_RC := rcmax
typ_CORNER := typ_1p20V_25C
typ_RC := rcnom
fast_CORNER := fast_1p32V_m40C
fast_RC := rcmin

VIEWS_ENV = TECH_TCL=$(abspath $(TECH_FILE)) VIEWS_INPUT=$(abspath $(VIEWS_INPUT)) \
  VIEWS_OUTPUT=$(abspath $(VIEWS_DIR))

LAYOUT_VIEWS := $(addprefix $(VIEWS_DIR)/,psm.lef psm.v psm_pg.v $(RC_CORNERS:%=psm_%.spef))
MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/psm_$($(corner)_CORNER).lib)
SDC_VIEWS := $(VIEW_MODES:%=$(VIEWS_DIR)/psm_%.sdc)
ALL_VIEWS := $(VIEWS_DIR)/psm.gds $(LAYOUT_VIEWS) $(MODEL_VIEWS) $(SDC_VIEWS)

.PHONY: views
views: $(ALL_VIEWS)
	@status=0; for view in $(ALL_VIEWS); do \
	  if [ -s $$view ]; then ls -l $$view; else echo "missing or empty view: $$view"; status=1; fi; \
	done; exit $$status

# GDS
$(VIEWS_DIR)/psm.gds: $(VIEWS_INPUT)
	@mkdir -p $(@D)
	cp $(RESULTS)/final/psm.gds $@

# ABSTRACT, NETLISTS AND PARASITICS
$(LAYOUT_VIEWS) &: flow/views.tcl $(VIEWS_INPUT) $(TECH_FILE)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) $(LAYOUT_TOOL) $(CURDIR)/flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }

# MODEL CONSTRAINTS
# The timing models are written from copies of the constraints without set_driving_cell,
# because the model would count the clock port's driver into every arc.
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

MODEL_SDC := $(patsubst constraints/%,$(VIEWS_WORK)/constraints/%,$(wildcard constraints/*.sdc))

# TIMING MODELS
# One session a corner, with only that corner's libraries loaded.
define MODEL_RULE
$(VIEWS_DIR)/psm_$($(1)_CORNER).lib: flow/views_model.tcl $(VIEWS_DIR)/psm_$($(1)_RC).spef $(MODEL_SDC)
	$(VIEWS_ENV) VIEW_CORNER=$(1) VIEW_SPEF=$(abspath $(VIEWS_DIR)/psm_$($(1)_RC).spef) \
	  VIEW_SDC=$(abspath $(VIEWS_WORK)/constraints/psm_func.sdc) \
	  $(LAYOUT_TOOL) $(CURDIR)/flow/views_model.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call MODEL_RULE,$(corner))))

# MODE CONSTRAINTS
$(VIEWS_DIR)/psm_%.sdc: flow/views_sdc.tcl constraints/psm_%.sdc $(VIEWS_DIR)/psm_rcmax.spef $(wildcard constraints/*.sdc)
	$(VIEWS_ENV) VIEW_MODE=$* VIEW_SPEF=$(abspath $(VIEWS_DIR)/psm_rcmax.spef) \
	  VIEW_SDC=$(abspath constraints/psm_$*.sdc) \
	  $(LAYOUT_TOOL) $(CURDIR)/flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
