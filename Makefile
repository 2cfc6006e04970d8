TOP := psm
BUILD := build/$(TOP)
TECH_DIR := $(BUILD)/tech

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# The GDS merge needs a Python with the KLayout module.
export PYTHON_EXE ?= python3

include flow/config.mk

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_SUBMODULES := $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
# Synthesis and layout are constrained at the speed grade that the layout is closed for
# (LAYOUT_GRADE in flow/config.mk); sign-off judges the one layout at both grades.
FUNC_SDC = constraints/$(TOP)_func$(LAYOUT_GRADE).sdc
SHIFT_SDC = constraints/$(TOP)_shift$(LAYOUT_GRADE).sdc

all: synth

# TECHNOLOGY
tech: $(TECH_DIR)/tech.tcl

# The stage margins are shares of the period of the grade that the layout is closed for.
$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: flow/tech/make_tech.py design$(LAYOUT_GRADE).json
	python3 flow/tech/make_tech.py --out $(TECH_DIR) --design design$(LAYOUT_GRADE).json

-include $(TECH_DIR)/tech.mk

# SYNTHESIS AND EQUIVALENCE
include tools/tools.mk
include tools/mutants.mk
include tools/checks.mk
include tests/unit/fft/fft.mk
include tests/unit/units.mk

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# flow/stages.mk takes $(SYNTH_NETLIST), $(TECH_DIR)/tech.tcl and the mode SDCs, and
# builds the stages from floorplan to the final GDS and the hand-off views under $(BUILD).
-include flow/stages.mk
-include flow/views.mk
include checks/views.mk
-include flow/census.mk
include flow/chip_feed.mk
include flow/rail_stubs.mk
include flow/power.mk
include flow/eco_trigger.mk
include flow/spares.mk

# CHECKS
SIGNOFF_CORES ?= 4

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES)

# SIGN-OFF
# The sign-off command judges the base and the ECO'd block, two runs each, the base's and the
# ECO's side by side. The working runs take every check and the kit's density rules on the
# filled GDS (psm-fill, psm-eco-fill), and may leave only the chip's TopMetal2 rule open. The
# release runs hold each block to the release bars, where nothing may be open. The own checks
# cover what the command does not measure. SIGNOFF_RECORD=--record renews runs/signoff.csv from
# the working runs.
SIGNOFF_THREADS ?= 7
SIGNOFF_CONFIG := signoff/$(TOP)-fill.toml
SIGNOFF_OUT := build/signoff/$(TOP)-fill
RELEASE_OUT := build/signoff/$(TOP)-release
ECO_SIGNOFF_OUT := build/signoff/$(TOP)-eco-fill
ECO_RELEASE_OUT := build/signoff/$(TOP)-eco-release
SIGNOFF_RECORD ?=
SIGNOFF_HOLD_MARGIN := 0.05

# $(call signoff_pair,working config,working out,release config,release out)
signoff_pair = status=0; \
	signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(2) > $(2).log 2>&1 || status=1; \
	signoff run $(3) --release -j $(SIGNOFF_THREADS) --out $(4) > $(4).log 2>&1 || status=1; \
	grep -h "^SIGNOFF" $(2).log $(4).log; exit $$status

signoff-base:
	@mkdir -p build/signoff
	@$(call signoff_pair,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),signoff/$(TOP).toml,$(RELEASE_OUT))

signoff-eco:
	@mkdir -p build/signoff
	@$(call signoff_pair,signoff/$(TOP)-eco-fill.toml,$(ECO_SIGNOFF_OUT),signoff/$(TOP)-eco.toml,$(ECO_RELEASE_OUT))

signoff: synth layout views eco-synth eco-layout eco-views
	status=0; \
	$(MAKE) -j 2 --output-sync=target signoff-base signoff-eco || status=1; \
	$(MAKE) -k checks check-cases mutant-proofs mutant-proofs-bad || status=1; \
	$(MAKE) -k fft-unit fft-unit-bad unit-benches unit-mutants || status=1; \
	$(MAKE) eco-hold-gap worst-paths integration-figures || status=1; \
	$(MAKE) census census-bad CENSUS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) ir-feed check-top-metal2 check-top-metal2-bad top-metal1-budget || status=1; \
	$(MAKE) check-power check-power-bad check-rail-stubs check-rail-stubs-bad || status=1; \
	$(MAKE) -k check-spares check-spares-bad eco-trigger-tests eco-check-xprop eco-check-scan eco-check-views || status=1; \
	$(MAKE) -k eco-check-flow-results eco-check-flow-results-bad eco-check-clock-targets eco-census eco-ir-feed || status=1; \
	$(MAKE) check-power POWER_RUN=$(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

# The ECO stage's fast hold against sign-off's on the same endpoints, and the hold that
# sign-off keeps in both modes against the margin that the stage is set for.
eco-hold-gap:
	python3 flow/eco_gap.py --stage $(BUILD)/eco --signoff $(SIGNOFF_OUT) --margin $(SIGNOFF_HOLD_MARGIN)

# Outline, pins, supply straps and clock insertion delays of the shipped views (the ECO'd
# block's), for the integration notes.
integration-figures:
	python3 flow/integration_figures.py --def $(ECO_BUILD)/final/psm.def \
	  --libs $(patsubst $(VIEWS_DIR)/%,$(ECO_BUILD)/views/%,$(MODEL_VIEWS))

# The five worst setup paths of the functional mode at the slow corner, and the five worst
# hold paths of each mode at the fast corner, from sign-off's reports.
worst-paths:
	python3 flow/path_summary.py $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/setup.rpt
	python3 flow/path_summary.py $(SIGNOFF_OUT)/timing/func/fast_1p32V_m40C/hold.rpt --groups clk,ring_clk,asynchronous
	python3 flow/path_summary.py $(SIGNOFF_OUT)/timing/shift/fast_1p32V_m40C/hold.rpt --groups clk,ring_clk,asynchronous

# CONTINUOUS INTEGRATION
check:
	bash checks/ci.sh

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)

.PHONY: all tech synth early signoff signoff-base signoff-eco eco-hold-gap worst-paths integration-figures check model clean
