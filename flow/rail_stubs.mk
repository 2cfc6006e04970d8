# RAIL STUBS
# Each rail of the pdn stage must reach a via stack to the straps within half the strap
# pitch of its net from either end. The report lists every stub, one a line.
RAIL_STUBS_DIR = $(RESULTS)/rail_stubs
rail_stubs = RAIL_STUBS_INPUT=$(CURDIR)/$(1) RAIL_STUBS_REPORT=$(CURDIR)/$(2)/stubs.tsv \
  $(LAYOUT_TOOL) $(CURDIR)/flow/rail_stubs.tcl > $(2)/check.log 2>&1

.PHONY: check-rail-stubs check-rail-stubs-bad
check-rail-stubs: $(RESULTS)/pdn/psm.odb
	@mkdir -p $(RAIL_STUBS_DIR)
	@$(call rail_stubs,$<,$(RAIL_STUBS_DIR)); status=$$?; \
	  grep "^rail stubs:" $(RAIL_STUBS_DIR)/check.log || tail -5 $(RAIL_STUBS_DIR)/check.log; exit $$status

# The same floorplan with the rail ends left as the grid generator draws them must fail.
check-rail-stubs-bad: $(RESULTS)/scan_swap/psm.odb
	@mkdir -p $(RAIL_STUBS_DIR)/bad
	@PDN_FEED_RAIL_ENDS=0 STAGE_INPUT=$(CURDIR)/$< STAGE_OUTPUT=$(CURDIR)/$(RAIL_STUBS_DIR)/bad \
	  $(LAYOUT_TOOL) $(CURDIR)/flow/pdn.tcl > $(RAIL_STUBS_DIR)/bad/pdn.log 2>&1 \
	  || { echo "FAIL the grid without fed rail ends was not built"; tail -5 $(RAIL_STUBS_DIR)/bad/pdn.log; exit 1; }
	@if $(call rail_stubs,$(RAIL_STUBS_DIR)/bad/psm.odb,$(RAIL_STUBS_DIR)/bad); then \
	  echo "FAIL rail stub check passed the grid without fed rail ends"; exit 1; \
	elif grep "^rail stubs: FAIL .* longer than" $(RAIL_STUBS_DIR)/bad/check.log; then \
	  echo "PASS rail stub check refuses the grid without fed rail ends"; \
	else echo "FAIL rail stub check stopped for another reason"; tail -5 $(RAIL_STUBS_DIR)/bad/check.log; exit 1; fi
