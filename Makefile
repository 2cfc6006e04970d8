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
include tests/unit/forward/forward.mk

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
include flow/spares.mk
include flow/trigger_tests.mk
include tests/collision/collision.mk

# CHECKS
SIGNOFF_CORES ?= 4
# Stage margins that the layout at 122.88 MHz misses, which the flow results check reports and
# fails if met again. Both products meet every margin.
FLOW_RESULTS_LISTED_MISSES ?=

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES)

# PICTURE
picture: $(LAYOUT_PICTURE)

# SIGN-OFF
# Two products are signed off. The release 2.0 block is one layout at both speed grades: its
# working run takes every check at 102.4 MHz and the kit's density rules on the filled GDS
# (psm-fill), and may leave only the chip's TopMetal2 rule open, while the release runs hold it
# to the release bars at each grade. The derivative in the 61.44 Msps chip's slot has a working
# run with the density rules (psm-compact-fill) and a release run at 122.88 MHz. A run holds
# about 9 GB, so three run side by side, the two with the density rules first, and the own checks
# then cover what the command does not measure, on each layout.
SIGNOFF_THREADS ?= 5
SIGNOFF_CONFIG := signoff/$(TOP)-fill.toml
SIGNOFF_OUT := build/signoff/$(TOP)-fill
RELEASE_OUT := build/signoff/$(TOP)-release
FAST_CONFIG := signoff/$(TOP)-122mhz.toml
FAST_RELEASE_OUT := build/signoff/$(TOP)-122mhz-release
COMPACT_CONFIG := signoff/$(TOP)-compact.toml
COMPACT_FILL_CONFIG := signoff/$(TOP)-compact-fill.toml
COMPACT_OUT := build/signoff/$(TOP)-compact-fill
COMPACT_RELEASE_OUT := build/signoff/$(TOP)-compact-release
SIGNOFF_HOLD_MARGIN := 0.05

# RECORD
# A release run compares its figures with its configuration's rows of runs/signoff.csv and
# cannot write them itself. SIGNOFF_RECORD=--record renews the rows of every configuration
# from runs of the checks that give figures, before the sign-off runs.
SIGNOFF_RECORD ?=
RECORD_CHECKS := bench,size,placement,routing,slack,power,exceptions,constrained
RECORD_THREADS ?= 5

# $(call signoff_log,command,folder): the run's log lies beside its folder.
signoff_log = $(1) --out $(2) > $(2).log 2>&1; status=$$?; grep -h "^SIGNOFF" $(2).log; exit $$status

signoff-record:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run signoff/$(TOP).toml --record --only $(RECORD_CHECKS) -j $(RECORD_THREADS),build/signoff/$(TOP)-record)

signoff-record-122mhz:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(FAST_CONFIG) --record --only $(RECORD_CHECKS) -j $(RECORD_THREADS),build/signoff/$(TOP)-122mhz-record)

signoff-record-compact:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(COMPACT_CONFIG) --record --only $(RECORD_CHECKS) -j $(RECORD_THREADS),build/signoff/$(TOP)-compact-record)

signoff-record-fill:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(SIGNOFF_CONFIG) --record --only $(RECORD_CHECKS) -j $(RECORD_THREADS),build/signoff/$(TOP)-fill-record)

signoff-record-compact-fill:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(COMPACT_FILL_CONFIG) --record --only $(RECORD_CHECKS) -j $(RECORD_THREADS),build/signoff/$(TOP)-compact-fill-record)

signoff-working:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS),$(SIGNOFF_OUT))

signoff-release:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_THREADS),$(RELEASE_OUT))

signoff-release-122mhz:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(FAST_CONFIG) --release -j $(SIGNOFF_THREADS),$(FAST_RELEASE_OUT))

signoff-working-compact:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(COMPACT_FILL_CONFIG) -j $(SIGNOFF_THREADS),$(COMPACT_OUT))

signoff-release-compact:
	@mkdir -p build/signoff
	@$(call signoff_log,signoff run $(COMPACT_CONFIG) --release -j $(SIGNOFF_THREADS),$(COMPACT_RELEASE_OUT))

SIGNOFF_RUNS := signoff-working signoff-working-compact signoff-release signoff-release-122mhz signoff-release-compact
RECORD_RUNS := signoff-record signoff-record-122mhz signoff-record-compact signoff-record-fill signoff-record-compact-fill

# Own checks that read a layout, for the product that PRODUCT names.
LAYOUT_OWN_CHECKS := check-scan check-flow-results check-flow-results-bad check-flow-results-bad-listed \
  check-clock-targets check-clock-targets-bad check-clock-targets-bad-group check-clock-targets-bad-aim check-trunk-bad check-views check-views-bad \
  check-targets check-placed check-placed-bad
LAYOUT_SUPPLY_CHECKS := check-top-metal2 check-top-metal2-bad top-metal1-budget check-rail-stubs check-rail-stubs-bad \
  check-spares check-spares-bad
COMPACT_MAKE = $(MAKE) PRODUCT=compact SIGNOFF_OUT=$(COMPACT_OUT) FAST_RELEASE_OUT=$(COMPACT_RELEASE_OUT)

signoff: synth layout views
	$(MAKE) layout views PRODUCT=compact
	status=0; \
	$(if $(filter --record,$(SIGNOFF_RECORD)),$(MAKE) -j 3 --output-sync=target $(RECORD_RUNS) || status=1;) \
	$(MAKE) -j 3 --output-sync=target $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) -k checks check-cases check-trunk-bad mutant-proofs mutant-proofs-bad check-targets-bad || status=1; \
	$(MAKE) -k fft-unit fft-unit-bad unit-benches unit-mutants trigger-tests trigger-tests-bad || status=1; \
	$(MAKE) -k collision-tests collision-tests-bad forward-tests forward-tests-bad || status=1; \
	$(MAKE) -k check-targets check-placed check-placed-bad || status=1; \
	$(MAKE) -k eco-hold-gap worst-paths worst-paths-122mhz integration-figures || status=1; \
	$(MAKE) census census-bad CENSUS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) -k ir-feed ir-feed-122mhz $(LAYOUT_SUPPLY_CHECKS) || status=1; \
	$(MAKE) -k check-power check-power-bad || status=1; \
	$(MAKE) check-power POWER_RUN=$(FAST_RELEASE_OUT) POWER_LIMIT_MW=84 || status=1; \
	$(COMPACT_MAKE) -k $(LAYOUT_OWN_CHECKS) check-slot-bad || status=1; \
	$(COMPACT_MAKE) -k eco-hold-gap worst-paths-122mhz integration-figures ir-feed-compact || status=1; \
	$(COMPACT_MAKE) census census-bad CENSUS_SIGNOFF_REPORT=$(COMPACT_OUT)/report.json || status=1; \
	$(COMPACT_MAKE) -k $(LAYOUT_SUPPLY_CHECKS) || status=1; \
	$(COMPACT_MAKE) -k check-power check-power-bad POWER_RUN=$(COMPACT_RELEASE_OUT) POWER_LIMIT_MW=84 || status=1; \
	exit $$status

# The post-route repair stage's fast hold against sign-off's on the same endpoints, and the
# hold that sign-off keeps in both modes against the margin that the stage is set for.
eco-hold-gap:
	python3 flow/eco_gap.py --stage $(RESULTS)/eco --signoff $(SIGNOFF_OUT) --margin $(SIGNOFF_HOLD_MARGIN)

# Outline, pins, supply straps and clock insertion delays of the hand-off views, for the
# integration notes.
integration-figures:
	python3 flow/integration_figures.py --def $(RESULTS)/final/psm.def --libs $(MODEL_VIEWS)

# The five worst setup paths of the functional mode at the slow corner, and the five worst
# hold paths of each mode at the fast corner, from a sign-off run's reports.
worst_paths = python3 flow/path_summary.py $(1)/timing/func/slow_1p08V_125C/setup.rpt && \
	python3 flow/path_summary.py $(1)/timing/func/fast_1p32V_m40C/hold.rpt --groups clk,ring_clk,asynchronous && \
	python3 flow/path_summary.py $(1)/timing/shift/fast_1p32V_m40C/hold.rpt --groups clk,ring_clk,asynchronous

worst-paths:
	$(call worst_paths,$(SIGNOFF_OUT))

worst-paths-122mhz:
	$(call worst_paths,$(FAST_RELEASE_OUT))

# CONTINUOUS INTEGRATION
check:
	bash checks/ci.sh

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)

.PHONY: all tech synth early picture signoff $(RECORD_RUNS) $(SIGNOFF_RUNS) eco-hold-gap \
  worst-paths worst-paths-122mhz integration-figures check model clean
