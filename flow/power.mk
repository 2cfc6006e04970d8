# SRAM POWER
# Sign-off prices an SRAM clock edge by the macro's select states as if the selects were
# independent. The check prices it again with the selects that the netlist ties together and
# holds the corrected block power to the release target at the typical corner.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_LIMIT_MW ?= 70
POWER_BAD_DIR ?= $(RESULTS)/power-bad

sram_power = python3 flow/sram_power.py --run $(1) --limit-mw $(POWER_LIMIT_MW)

.PHONY: check-power check-power-bad
check-power:
	$(call sram_power,$(POWER_RUN))

# Two copies of the run that the check must refuse: one whose instance table stops halfway,
# and one whose netlist reads a select from a net that has no driver and no activity.
check-power-bad:
	@test -d $(POWER_RUN) || { echo "FAIL check-power-bad: no run $(POWER_RUN)"; exit 1; }
	@rm -rf $(POWER_BAD_DIR)
	@for case in cut select; do \
	  mkdir -p $(POWER_BAD_DIR)/$$case/power $(POWER_BAD_DIR)/$$case/layout; \
	  ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(POWER_BAD_DIR)/$$case/; \
	  ln -s $(abspath $(POWER_RUN))/power/* $(POWER_BAD_DIR)/$$case/power/; \
	  ln -s $(abspath $(POWER_RUN))/layout/final.v $(POWER_BAD_DIR)/$$case/layout/; \
	done
	@rm $(POWER_BAD_DIR)/cut/power/instances.tsv
	@head -c $$(( $$(stat -c %s $(POWER_RUN)/power/instances.tsv) / 2 )) $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_BAD_DIR)/cut/power/instances.tsv
	@rm $(POWER_BAD_DIR)/select/layout/final.v
	@sed -f tests/cases/power/undriven_select.sed $(POWER_RUN)/layout/final.v > $(POWER_BAD_DIR)/select/layout/final.v
	@cmp -s $(POWER_RUN)/layout/final.v $(POWER_BAD_DIR)/select/layout/final.v && \
	  { echo "FAIL check-power-bad: no A_REN select to move"; exit 1; } || true
	@status=0; \
	for case in "cut:instances.tsv" "select:unsimulated_select, which has no driver and no activity"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(POWER_BAD_DIR)/$$name.log; \
	  if $(call sram_power,$(POWER_BAD_DIR)/$$name) > $$log 2>&1; then \
	    echo "FAIL check-power passed the $$name run"; status=1; \
	  elif grep -q "sram_power: FAIL .*$$expected" $$log; then \
	    echo "PASS check-power refuses the $$name run: $$(grep -m1 'sram_power: FAIL' $$log)"; \
	  else \
	    echo "FAIL check-power failed on the $$name run for another reason"; tail -3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
