# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
RTL_DIR ?= rtl
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(RTL_SUBMODULES) $(SDC_FILES) $(TECH_DIR)/tech.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TECH_TCL=$(abspath $(TECH_DIR)/tech.tcl) TOP=$(TOP) SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(SYNTH_THREADS) RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so the job
# runs in the real build folder with each input one folder below it.
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST ?= $(EQUIV_NETLIST)
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW),'$(lib)'))

# A netlist other than synthesis's own is proved in two steps: the synthesized netlist
# against the RTL, with synthesis's hints, and the netlist against the synthesized one.
# Placement's repairs left the one-step proof of the placed netlist without an answer
# after 40 minutes, where the two steps take seconds.
eqcheck_job = ( echo "input_paths:"; \
	  echo "  - ['$(1)', '$(2)']"; \
	  echo "  - ['net/$(TOP).v', '$(2)']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQCHECK_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(3),echo "hints: ['$(3)']";) \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" )

eqcheck_run = cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$(2): $$(grep -h -m1 'Verdict:' run.log || tail -1 run.log)"; exit $$status

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(TECH_DIR)/tech.tcl
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/ref $(EQCHECK_DIR)/net
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) -y rtl --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/ref/findings.txt -o $(EQCHECK_DIR)/ref/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/drop_output.py scan_out $(SYNTH_NETLIST) $(EQCHECK_DIR)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/stages
	$(call eqcheck_job,ref/ref.v,ref/ref.v.boxes,stages) > $(EQCHECK_DIR)/job.yaml
	@$(call eqcheck_run,$(EQCHECK_DIR),synthesized netlist against the RTL)
	$(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(EQCHECK_NETLIST))),, \
	  rm -rf $(EQCHECK_DIR)/netlist && mkdir -p $(EQCHECK_DIR)/netlist/gold $(EQCHECK_DIR)/netlist/net && \
	  cp $(EQCHECK_DIR)/net/$(TOP).v $(EQCHECK_DIR)/netlist/gold/$(TOP).v && \
	  cp $(EQCHECK_DIR)/ref/ref.v.boxes $(EQCHECK_DIR)/netlist/gold/boxes && \
	  python3 tools/drop_output.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/netlist/net/$(TOP).v && \
	  $(call eqcheck_job,gold/$(TOP).v,gold/boxes,) > $(EQCHECK_DIR)/netlist/job.yaml && \
	  $(call eqcheck_run,$(EQCHECK_DIR)/netlist,$(EQCHECK_NETLIST) against the synthesized netlist))

# The second step must report a placed netlist in which one NAND gate is a NOR.
eqcheck-bad: $(EQCHECK_NETLIST)
	test -f $(EQCHECK_DIR)/netlist/job.yaml || { echo "eqcheck-bad: run make equivalence on a placed netlist first"; exit 1; }
	rm -rf $(EQCHECK_DIR)/bad && mkdir -p $(EQCHECK_DIR)/bad/net
	cp -r $(EQCHECK_DIR)/netlist/gold $(EQCHECK_DIR)/netlist/job.yaml $(EQCHECK_DIR)/bad/
	python3 -c "import sys; s = open(sys.argv[1]).read(); i = s.index(' sg13g2_nand2_1 '); \
	  open(sys.argv[2], 'w').write(s[:i] + ' sg13g2_nor2_1 ' + s[i + 16:])" \
	  $(EQCHECK_DIR)/netlist/net/$(TOP).v $(EQCHECK_DIR)/bad/net/$(TOP).v
	@cd $(EQCHECK_DIR)/bad && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h -m1 "Found difference" run.log; \
	if [ $$status -eq 1 ]; then echo "PASS the checker reports the changed gate"; \
	else echo "FAIL the changed gate was not reported (exit $$status)"; exit 1; fi

# Tool-neutral name of the target, for CI and the documents.
equivalence: eqcheck

equivalence-bad: eqcheck-bad

.PHONY: eqcheck eqcheck-bad equivalence equivalence-bad

# LAYOUT
# The layout stages are OpenROAD Tcl scripts; this tool runs each one and exits.
LAYOUT_TOOL ?= laypnr -exit
