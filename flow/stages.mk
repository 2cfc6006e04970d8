include flow/config.mk

LAYOUT_STAGES := floorplan scan_swap pdn place scan_stitch repair spares cts groute droute eco fill final

RESULTS ?= build/$(LAYOUT_NAME)
TECH_FILE ?= build/psm/tech/tech.tcl
NETLIST_FILE ?= $(or $(SYNTH_NETLIST),$(RESULTS)/synth/psm.v)
export FLOW_DIR := $(CURDIR)/flow
export TECH_TCL = $(abspath $(TECH_FILE))
export NETLIST = $(abspath $(NETLIST_FILE))
export SDC_FILE = $(abspath constraints/psm_func$(LAYOUT_GRADE).sdc)
export SHIFT_SDC_FILE = $(abspath constraints/psm_shift$(LAYOUT_GRADE).sdc)

# STAGE INPUTS
# A stage runs again only when the content of its inputs changes: the scripts, the
# previous stage's database, the technology set-up and the settings it reads.
COMMON_FILES := flow/common.tcl $(TECH_FILE) $(wildcard constraints/*.sdc)
COMMON_VARS := LAYOUT_THREADS READ_GROUP_ADVANCE SCHEDULE_READ_MIN SCHEDULE_READ_MAX SCHEDULE_PORT_GATE_LATENCY

floorplan_FILES := flow/floorplan.py flow/floorplan.tcl $(NETLIST_FILE)
floorplan_VARS := DIE_MAX PIN_CLEARANCE CORE_UTILIZATION PLACED_CELL_AREA CORE_ASPECT_RATIO CORE_MARGIN MACRO_HALO MACRO_HALO_PINLESS SITE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_CELL_MAP
scan_swap_FILES := flow/scan_swap.tcl
scan_swap_VARS := SCAN_CELL_MAP
pdn_FILES := flow/pdn.tcl
pdn_VARS := PDN_RAIL_WIDTH PDN_TOP_WIDTH PDN_TOP_PITCH PDN_TOP_OFFSET PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_MACRO_M5_WIDTH PDN_MACRO_M5_PITCH PDN_FEED_RAIL_ENDS
place_FILES := flow/place.tcl
place_VARS := PLACE_DENSITY PLACE_REGION_UNITS PLACE_REGION_DENSITY MACRO_HALO PORT_BUFFER_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
scan_stitch_FILES := flow/scan_stitch.tcl
scan_stitch_VARS := SCAN_CELL_MAP SCAN_CHAINS_CLK SCAN_CHAINS_RING_CLK SCAN_STRIP
repair_FILES := flow/repair.tcl
repair_VARS := REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN TIE_MAX_FANOUT TIE_GROUP_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
spares_FILES := flow/spares.tcl
spares_VARS := SPARE_PREFIX SPARE_PITCH SPARE_CELLS TIE_MAX_FANOUT
cts_FILES := flow/cts.tcl
cts_VARS := READ_GROUP_TOLERANCE READ_GROUP_DELAY_CELL READ_WRITE_MARGIN CTS_TRUNK_SLEW CTS_SLEW_ROUNDS CTS_REPEATER_CELL CTS_BALANCE_WINDOW CTS_BALANCE_CELL CTS_SKEW_STOP CTS_HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SLEW SKEW_CELL SKEW_TRIM_CELL SKEW_TRIM_ROUNDS SKEW_MIN SKEW_MAX SKEW_READ_EXTRA PORT_GATE_CELLS PORT_GATE_TRIM_CELL PORT_GATE_TRIM_ROUNDS PORT_GATE_GAP SKEW_PORT_MAX MIN_ROUTING_LAYER MAX_ROUTING_LAYER
groute_FILES := flow/groute.tcl
groute_VARS := CTS_BALANCE_CELL GRT_BALANCE_WINDOW GRT_SKEW_STOP REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 MIN_ROUTING_LAYER MAX_ROUTING_LAYER
droute_FILES := flow/droute.tcl
droute_VARS := GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 MIN_ROUTING_LAYER MAX_ROUTING_LAYER
eco_FILES := flow/eco.tcl flow/def_opens.tcl flow/spef_opens.py
eco_VARS := ECO_HOLD_MARGIN ECO_ENDPOINTS SPARE_REACH_ENDPOINTS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 MIN_ROUTING_LAYER MAX_ROUTING_LAYER
fill_FILES := flow/fill.tcl
fill_VARS :=
final_FILES := flow/final.tcl flow/merge_gds.py flow/density_fill.py
final_VARS :=

.PHONY: layout $(LAYOUT_STAGES) FORCE
FORCE:

layout: final

define STAGE_RULE
$(1)_INPUT := $(if $(2),$(CURDIR)/$(RESULTS)/$(2)/psm.odb)

$(RESULTS)/$(1)/inputs.sha256: FORCE $(if $(2),$(RESULTS)/$(2)/psm.odb,$(TECH_FILE) $(NETLIST_FILE))
	@mkdir -p $$(@D)
	@{ sha256sum $$(COMMON_FILES) $$($(1)_FILES) $$($(1)_INPUT); \
	   echo '$$(foreach name,$$(COMMON_VARS) $$($(1)_VARS),$$(name)=$$($$(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESULTS)/$(1)/psm.odb: $(RESULTS)/$(1)/inputs.sha256
	$$(if $$(LAYOUT_TOOL),,$$(error LAYOUT_TOOL is not set; the tool include defines it))
	@echo "layout stage $(1)"
	STAGE_INPUT=$$($(1)_INPUT) STAGE_OUTPUT=$(CURDIR)/$(RESULTS)/$(1) \
	  $$(LAYOUT_TOOL) $(CURDIR)/flow/$(1).tcl > $(RESULTS)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(RESULTS)/$(1)/$(1).log; exit 1; }

$(1): $(RESULTS)/$(1)/psm.odb
endef

$(eval $(call STAGE_RULE,floorplan,))
$(eval $(call STAGE_RULE,scan_swap,floorplan))
$(eval $(call STAGE_RULE,pdn,scan_swap))
$(eval $(call STAGE_RULE,place,pdn))
$(eval $(call STAGE_RULE,scan_stitch,place))
$(eval $(call STAGE_RULE,repair,scan_stitch))
$(eval $(call STAGE_RULE,spares,repair))
$(eval $(call STAGE_RULE,cts,spares))
$(eval $(call STAGE_RULE,groute,cts))
$(eval $(call STAGE_RULE,droute,groute))
$(eval $(call STAGE_RULE,eco,droute))
$(eval $(call STAGE_RULE,fill,eco))
$(eval $(call STAGE_RULE,final,fill))

# PICTURES
# OpenROAD cannot read the router's database, so the pictures are drawn from the DEF.
doc/floorplan.png: $(RESULTS)/repair/psm.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(RESULTS)/repair/psm.def PICTURE=$(CURDIR)/$@ \
	  openroad -no_init -exit flow/picture.tcl > $(RESULTS)/repair/picture.log 2>&1

LAYOUT_PICTURE := doc/layout$(if $(PRODUCT),-$(PRODUCT)).png

$(LAYOUT_PICTURE): $(RESULTS)/final/psm.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(RESULTS)/final/psm.def PICTURE=$(CURDIR)/$@ \
	  openroad -no_init -exit flow/picture.tcl > $(RESULTS)/final/picture.log 2>&1

# TARGET CHECK
.PHONY: check-targets
TARGET_OPTIONS = --tech $(TECH_FILE) --settings flow/config.mk $(if $(PRODUCT),flow/$(PRODUCT).mk) \
  --product $(or $(PRODUCT),block)

check-targets: $(RESULTS)/repair/psm.odb
	python3 flow/check_targets.py --def $(RESULTS)/repair/psm.def $(TARGET_OPTIONS)

# PLACED DESIGN CHECK
# Run in CI on the legalized placement: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies each fail it.
.PHONY: check-placed
check-placed: $(RESULTS)/repair/psm.odb
	@mkdir -p $(RESULTS)/check_placed
	STAGE_INPUT=$(CURDIR)/$(RESULTS)/repair/psm.odb CHECK_DIR=$(CURDIR)/$(RESULTS)/check_placed \
	  $(LAYOUT_TOOL) $(CURDIR)/flow/check_placed.tcl > $(RESULTS)/check_placed/check.log 2>&1; \
	  status=$$?; grep -E "^(constraints that|unconstrained|illegal|placement is|supply|placed design)" $(RESULTS)/check_placed/check.log; exit $$status

# The same check on a constraint file that names a missing port must fail.
.PHONY: check-placed-bad
check-placed-bad: $(RESULTS)/repair/psm.odb
	@mkdir -p $(RESULTS)/check_placed_bad
	@if SDC_FILE=$(CURDIR)/tests/cases/placed/unmatched.sdc STAGE_INPUT=$(CURDIR)/$(RESULTS)/repair/psm.odb \
	  CHECK_DIR=$(CURDIR)/$(RESULTS)/check_placed_bad $(LAYOUT_TOOL) $(CURDIR)/flow/check_placed.tcl \
	  > $(RESULTS)/check_placed_bad/check.log 2>&1; then \
	  echo "FAIL placed design check passed a constraint that matches nothing"; exit 1; \
	else echo "PASS placed design check refuses tests/cases/placed/unmatched.sdc"; fi

# The target check on a floorplan with misplaced pins and macros must fail.
.PHONY: check-targets-bad
check-targets-bad: $(TECH_FILE)
	@if python3 flow/check_targets.py --def tests/cases/targets_bad_floorplan.def --tech $(TECH_FILE) \
	  > $(RESULTS)/check_targets_bad.log 2>&1; then \
	  echo "FAIL target check passed tests/cases/targets_bad_floorplan.def"; exit 1; \
	else echo "PASS target check refuses tests/cases/targets_bad_floorplan.def"; fi

# The derivative's placed design with its die made 10 um taller must fail the slot.
.PHONY: check-slot-bad
check-slot-bad: $(RESULTS)/repair/psm.odb
	@awk '/^DIEAREA/ { $$8 = $$8 + 10 * 1000 } { print }' $(RESULTS)/repair/psm.def > $(RESULTS)/repair/slot_tall.def
	@grep -h "^DIEAREA" $(RESULTS)/repair/psm.def $(RESULTS)/repair/slot_tall.def
	@if python3 flow/check_targets.py --def $(RESULTS)/repair/slot_tall.def $(TARGET_OPTIONS) --product compact \
	  > $(RESULTS)/check_slot_bad.log 2>&1; then \
	  echo "FAIL target check passed a die 10 um taller than the placed one"; exit 1; \
	elif grep -q "^FAIL  die .* inside the slot" $(RESULTS)/check_slot_bad.log; then \
	  grep -h "^FAIL  die" $(RESULTS)/check_slot_bad.log; echo "PASS target check refuses a die 10 um too tall for the slot"; \
	else echo "FAIL target check failed the tall die for another reason"; cat $(RESULTS)/check_slot_bad.log; exit 1; fi

# NETLIST OF THE PLACED DESIGN
.PHONY: placed-netlist
placed-netlist: $(RESULTS)/repair/psm.v

$(RESULTS)/repair/psm.v: $(RESULTS)/repair/psm.odb flow/write_netlist.tcl
	STAGE_INPUT=$(CURDIR)/$< NETLIST_OUT=$(CURDIR)/$@ $(LAYOUT_TOOL) $(CURDIR)/flow/write_netlist.tcl \
	  > $(RESULTS)/repair/write_netlist.log 2>&1

# TRUNK SLEW STOP
# The tree stage on its own input with a trunk aim below what the tree reaches must stop on
# the trunk. One round of repair a call keeps the bad run to a few hundred more buffers.
CTS_TRUNK_BAD := $(RESULTS)/cts_trunk_bad
CTS_TRUNK_BAD_AIM := 0.10

.PHONY: check-trunk-bad
check-trunk-bad: $(RESULTS)/spares/psm.odb
	@mkdir -p $(CTS_TRUNK_BAD)
	@if STAGE_INPUT=$(CURDIR)/$(RESULTS)/spares/psm.odb STAGE_OUTPUT=$(CURDIR)/$(CTS_TRUNK_BAD) \
	  CTS_TRUNK_SLEW=$(CTS_TRUNK_BAD_AIM) CTS_SLEW_ROUNDS=1 $(LAYOUT_TOOL) $(CURDIR)/flow/cts.tcl > $(CTS_TRUNK_BAD)/cts.log 2>&1; then \
	  echo "FAIL the tree stage passed a trunk aim of $(CTS_TRUNK_BAD_AIM) ns"; exit 1; \
	elif grep -q "^clock tree stop: [0-9]* clock nets over the trunk slew aim of $(CTS_TRUNK_BAD_AIM) ns" $(CTS_TRUNK_BAD)/cts.log; then \
	  grep -h "^clock tree stop" $(CTS_TRUNK_BAD)/cts.log; echo "PASS the tree stage stops on a trunk aim of $(CTS_TRUNK_BAD_AIM) ns"; \
	else echo "FAIL the tree stage failed for another reason"; tail -20 $(CTS_TRUNK_BAD)/cts.log; exit 1; fi
