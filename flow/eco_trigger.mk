# METAL-ONLY ECO: TRIGGER HELD UNTIL ACK
# The frozen base keeps rtl/, tb/ and its layout scripts. The change is made on copies: the
# patches in eco/ are applied to rtl/, tb/ and design.json under $(ECO_BUILD)/src, the patched
# RTL is synthesized for the equivalence and RTL checks, and flow/eco_trigger.tcl edits the
# base's routed database onto its spare cells.
ECO_BUILD := build/psm-eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/design.patch
ECO_BASE ?= $(BUILD)
ECO_DESIGN := $(ECO_BUILD)/design.json

$(ECO_DESIGN): $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/psm_tb.sv design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json > $@

eco-sources: $(ECO_DESIGN)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Synthesis of the patched RTL, the start of the equivalence check.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) RTL_DIR=$(ECO_SRC)/rtl \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_SUBMODULES=

.PHONY: eco-sources eco-synth
