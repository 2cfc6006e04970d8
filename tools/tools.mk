# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(RTL_SUBMODULES) $(SDC_FILES) $(TECH_DIR)/tech.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TECH_TCL=$(abspath $(TECH_DIR)/tech.tcl) TOP=$(TOP) SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(SYNTH_THREADS) RTL_DIR=rtl RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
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

eqcheck: $(EQCHECK_NETLIST) $(TECH_DIR)/tech.tcl
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/ref $(EQCHECK_DIR)/net
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) -y rtl --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/ref/findings.txt -o $(EQCHECK_DIR)/ref/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/drop_output.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/stages
	( echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(TOP).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQCHECK_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# Tool-neutral name of the target, for CI and the documents.
equivalence: eqcheck

.PHONY: eqcheck equivalence

# LAYOUT
# The layout stages are OpenROAD Tcl scripts; this tool runs each one and exits.
LAYOUT_TOOL ?= laypnr -exit
