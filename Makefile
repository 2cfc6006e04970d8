TOP := psm
BUILD := build/$(TOP)
TECH_DIR := $(BUILD)/tech

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_SUBMODULES := $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

all: synth

# TECHNOLOGY
tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: flow/tech/make_tech.py design.json
	python3 flow/tech/make_tech.py --out $(TECH_DIR)

-include $(TECH_DIR)/tech.mk

# SYNTHESIS AND EQUIVALENCE
include tools/tools.mk
include tools/checks.mk

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# flow/stages.mk takes $(SYNTH_NETLIST), $(TECH_DIR)/tech.tcl and the mode SDCs, and
# builds the stages from floorplan to the final GDS and the hand-off views under $(BUILD).
-include flow/stages.mk
-include flow/views.mk
include checks/views.mk
-include flow/census.mk
include flow/chip_feed.mk

# CHECKS
SIGNOFF_CORES ?= 4

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES)

# SIGN-OFF
# The sign-off command reads the routed block, the GDS and the synthesized netlist;
# the own checks cover what it does not measure.
SIGNOFF_THREADS ?= 8

signoff: synth layout views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(TOP) || status=$$?; \
	$(MAKE) -k checks check-cases || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
check:
	bash checks/ci.sh

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)

.PHONY: all tech synth early signoff check model clean
