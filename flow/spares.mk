# SPARE CELLS
# Spares by kind and group, and the largest distance from a register to the nearest complete
# group, against the plan, and each register's reach at the grade the layout is closed for. The
# bad case drops one group near the east edge and must fail.
SPARES_DEF ?= $(RESULTS)/final/psm.def
SPARES_ENDPOINTS ?= $(RESULTS)/eco/spare_reach_slow.tsv
SPARES_OPTIONS = --def $(SPARES_DEF) --prefix $(SPARE_PREFIX) --cells "$(SPARE_CELLS)" \
  --max-distance $(SPARE_MAX_DISTANCE) --endpoints $(SPARES_ENDPOINTS)

check-spares: $(SPARES_DEF)
	python3 flow/spares_report.py $(SPARES_OPTIONS)

check-spares-bad: $(SPARES_DEF)
	@if python3 flow/spares_report.py $(SPARES_OPTIONS) --remove-east-group > $(RESULTS)/spares_bad.log 2>&1; then \
	  echo "FAIL the spare check passed a placement without a group near the east edge"; exit 1; \
	else grep -h "^removed\|^FAIL" $(RESULTS)/spares_bad.log; echo "PASS the spare check refuses a placement without a group near the east edge"; fi

doc/spares.png: $(RESULTS)/final/psm.def flow/spares_report.py
	python3 flow/spares_report.py --def $< --prefix $(SPARE_PREFIX) --cells "$(SPARE_CELLS)" \
	  --max-distance $(SPARE_MAX_DISTANCE) --lef $(MACRO_LEFS) --picture $@

.PHONY: check-spares check-spares-bad
