# CELL CENSUS
# The census reads the stage databases as they stand and never rebuilds a stage. A post-route
# ECO stage is counted after droute whenever its database exists.
CENSUS_DIR ?= build/census$(if $(PRODUCT),-$(PRODUCT))
CENSUS_RESULTS ?= $(RESULTS)
CENSUS_SIGNOFF_REPORT ?= build/signoff/$(TOP)-fill/report.json
CENSUS_ECO := $(if $(wildcard $(CENSUS_RESULTS)/eco/psm.odb),eco)
CENSUS_STAGES := $(patsubst droute,droute $(CENSUS_ECO),$(filter-out eco,$(LAYOUT_STAGES)))
CENSUS_FIRST := $(firstword $(CENSUS_STAGES))
CENSUS_LAST := $(lastword $(CENSUS_STAGES))

census_dump = CENSUS_INPUT=$(abspath $(CENSUS_RESULTS)/$(1)/psm.odb) CENSUS_OUT=$(abspath $(CENSUS_DIR)/$(1).tsv) \
  CENSUS_PINS=$(if $(filter $(CENSUS_FIRST) $(CENSUS_LAST),$(1)),1,0) TOP=$(TOP) \
  $(LAYOUT_TOOL) $(CURDIR)/flow/cell_census.tcl > $(CENSUS_DIR)/$(1).log 2>&1 || { tail -5 $(CENSUS_DIR)/$(1).log; exit 1; }

census_count = python3 flow/cell_census.py --dumps $(1) --stages "$(CENSUS_STAGES)" \
  --results $(CENSUS_RESULTS) --signoff-report "$(CENSUS_SIGNOFF_REPORT)" --out $(1)/census.txt

.PHONY: census census-bad
census:
	$(if $(LAYOUT_TOOL),,$(error LAYOUT_TOOL is not set; the tool include defines it))
	@mkdir -p $(CENSUS_DIR)
	@for stage in $(CENSUS_STAGES); do file=$(CENSUS_RESULTS)/$$stage/psm.odb; \
	  test -f $$file || { echo "census: FAIL $$file is missing"; exit 1; }; done
	@$(foreach stage,$(CENSUS_STAGES),$(call census_dump,$(stage));)
	@$(call census_count,$(CENSUS_DIR))

# A dump that lost one placed flop, with its pins, must fail the sum of the kinds.
census-bad: census
	@rm -rf $(CENSUS_DIR)/bad
	@mkdir -p $(CENSUS_DIR)/bad
	@cp $(foreach stage,$(CENSUS_STAGES),$(CENSUS_DIR)/$(stage).tsv) $(CENSUS_DIR)/bad/
	@lost=$$(awk -F'\t' '$$1 == "master" && $$5 ~ /sequential/ && $$5 !~ /clock_gate/ {flop[$$2] = 1} \
	  $$1 == "instance" && flop[$$3] {print $$2; exit}' $(CENSUS_DIR)/$(CENSUS_LAST).tsv); \
	awk -F'\t' -v lost="$$lost" '!(($$1 == "instance" || $$1 == "pin") && $$2 == lost)' \
	  $(CENSUS_DIR)/$(CENSUS_LAST).tsv > $(CENSUS_DIR)/bad/$(CENSUS_LAST).tsv; \
	if $(call census_count,$(CENSUS_DIR)/bad) > $(CENSUS_DIR)/bad/census.log 2>&1; then \
	  echo "FAIL census passed a dump without $$lost"; exit 1; \
	elif grep -q "FAIL the kinds add up to" $(CENSUS_DIR)/bad/census.log; then \
	  echo "PASS census refuses a dump without $$lost"; \
	else echo "FAIL census failed on a dump without $$lost, but not on the sum"; \
	  tail -3 $(CENSUS_DIR)/bad/census.log; exit 1; fi
