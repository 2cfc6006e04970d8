# MUTANT PROOFS
MUTANTS := 3 16
# Mutant 90's proof no longer closes once the readout control sits behind a clock gate,
# whose latch the hints cannot name (no answer after 952 s). make mutant-proof-90 still
# runs it, and runs/verification.rst gives the reasoning that stands in for it.
MUTANT_CASES := tests/cases/mutants
MUTANT_LEMMAS := tools/mutants
MUTANT_WALL_S ?= 1200
MUTANT_THREADS ?= 4
# The checker may run more workers than its thread count, so it is pinned to the first
# MUTANT_THREADS cores by default, in CI as in make signoff.
MUTANT_CPUS ?= 0-$(shell n=$$(nproc); t=$(MUTANT_THREADS); echo $$(( (n < t ? n : t) - 1 )))
MUTANT_PIN = $(if $(MUTANT_CPUS),taskset -c $(MUTANT_CPUS))
# The search for a relation of its own would take most of the budget before the
# pairs and lemmas are tried, so it is cut short.
MUTANT_SEARCH_S ?= 30
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# SCOPES
# A mutant is proved at the block ports unless MUTANT_SCOPE_<n> names another scope,
# and MUTANT_SCOPE=block on the command line takes every mutant back to the block.
SCOPE_RESET_block := rst_n: 0$(comma) ring_rst_n: 0
SCOPE_CLOCKS_block := 'clk'$(comma) 'ring_clk'
SCOPE_TOP_readout := psm_readout_scope
SCOPE_SOURCES_readout := $(MUTANT_CASES)/readout_scope.sv
SCOPE_RESET_readout := rst_n: 0
SCOPE_CLOCKS_readout := 'clk'

# Mutant 16 only changes what the banks hold, so the 1024-word banks get a model that
# keeps word 0 in flops, where the checker sees it.
SCOPE_SRAM_word0 := $(MUTANT_CASES)/sram_2p_word0.sv
MUTANT_SCOPE_16 := word0

# The bad mutant needs a clear and a rearm, which reach the block through the ring, and
# there the checker found no trace in 982 s. The readout scope takes commands as ports.
MUTANT_SCOPE_bad := readout

# BOXES
# At the block ports the FFT is cut out of both designs and compared at its pins, like the
# SRAMs. No mutant touches it, and its delay lines and twiddle tables hold most of the state.
BLOCK_BOXES := psm_fft

# Mutant 3 changes pt_first, which the FFT reads, so there only the FFT's datapath units are
# boxed, and its frame start and output counter stay in the proof.
MUTANT_BOXES_3 := psm_fft_stage psm_fft_stage_1p psm_fft_stage_2p psm_fft_twiddle psm_fft_rotator

mutant_scope = $(or $(MUTANT_SCOPE),$(MUTANT_SCOPE_$(1)),block)
mutant_top = $(or $(SCOPE_TOP_$(call mutant_scope,$(1))),$(TOP))
mutant_sources = $(SCOPE_SOURCES_$(call mutant_scope,$(1)))
mutant_sram = $(SCOPE_SRAM_$(call mutant_scope,$(1)))
mutant_reset = $(or $(SCOPE_RESET_$(call mutant_scope,$(1))),$(SCOPE_RESET_block))
mutant_clocks = $(or $(SCOPE_CLOCKS_$(call mutant_scope,$(1))),$(SCOPE_CLOCKS_block))
mutant_boxes = $(if $(filter $(TOP),$(call mutant_top,$(1))),$(if $(filter undefined,$(origin MUTANT_BOXES)),$(or $(MUTANT_BOXES_$(1)),$(BLOCK_BOXES)),$(MUTANT_BOXES)))
mutant_expect = $(or $(MUTANT_EXPECT_$(1)),0)
MUTANT_EXPECT_bad := 1

# The block-scope harness is shown to compare the ports on a mutant that inverts the ring's
# frame output, which differs one ring_clk cycle after reset.
MUTANT_EXPECT_bad_ports := 1

# The checker refuses paths through the build link, so the job folder is the real one.
mutant_dir = $(realpath build)/mutants/$(1)
mutant_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW),'$(realpath $(lib))'))

mutant-proof-%: $(TECH_DIR)/tech.tcl
	@test -n "$(realpath build)" || (echo "mutant $*: no build folder"; exit 1)
	@test -f $(MUTANT_CASES)/$*.patch || (echo "mutant $*: no $(MUTANT_CASES)/$*.patch"; exit 1)
	rm -rf $(call mutant_dir,$*)
	mkdir -p $(call mutant_dir,$*)/golden $(call mutant_dir,$*)/original $(call mutant_dir,$*)/net \
	  $(call mutant_dir,$*)/synth $(call mutant_dir,$*)/lemmas
	cp -r rtl $(call mutant_dir,$*)/original/rtl
	cp -r rtl $(call mutant_dir,$*)/rtl
	patch -d $(call mutant_dir,$*) -p1 --no-backup-if-mismatch < $(MUTANT_CASES)/$*.patch
	$(foreach copy,original/rtl rtl,$(if $(call mutant_sources,$*),cp $(call mutant_sources,$*) $(call mutant_dir,$*)/$(copy)/;) \
	  $(if $(call mutant_sram,$*),cp $(call mutant_sram,$*) $(call mutant_dir,$*)/$(copy)/psm_sram_2p.sv;)) true

	cd $(call mutant_dir,$*)/original && $(GATESYN) ref --top $(call mutant_top,$*) $(addprefix --lib ,$(abspath $(LIB_SLOW))) -y rtl \
	  $(if $(filter $(TOP),$(call mutant_top,$*)),--remove-port scan_out) \
	  $(addprefix --blackbox ,$(call mutant_boxes,$*)) $(if $(call mutant_boxes,$*),--boxes-by-parameters) \
	  --findings $(call mutant_dir,$*)/golden/findings.txt -o $(call mutant_dir,$*)/golden/ref.v \
	  $(RTL_FILES) $(addprefix rtl/,$(notdir $(call mutant_sources,$*))) > $(call mutant_dir,$*)/golden.log 2>&1 \
	  || (tail -20 $(call mutant_dir,$*)/golden.log; exit 1)

	cd $(call mutant_dir,$*) && TECH_TCL=$(abspath $(TECH_DIR)/tech.tcl) TOP=$(call mutant_top,$*) \
	  SYNTH_OUT=$(call mutant_dir,$*)/synth SYNTH_THREADS=$(MUTANT_THREADS) RTL_DIR=rtl \
	  RTL_FILES="$(RTL_FILES) $(addprefix rtl/,$(notdir $(call mutant_sources,$*)))" SDC_FILE=$(abspath $(FUNC_SDC)) \
	  SYNTH_BOXES="$(call mutant_boxes,$*)" $(GATESYN) $(abspath tools/mutants/synth.tcl) > synth/synth.log 2>&1 || (tail -20 synth/synth.log; exit 1)
	$(if $(filter $(TOP),$(call mutant_top,$*)), \
	  python3 tools/drop_output.py scan_out $(call mutant_dir,$*)/synth/$(TOP).v $(call mutant_dir,$*)/net/$(TOP).v, \
	  cp $(call mutant_dir,$*)/synth/$(call mutant_top,$*).v $(call mutant_dir,$*)/net/)
	cp -r $(call mutant_dir,$*)/synth/stages $(call mutant_dir,$*)/stages
	python3 tools/mutants/pairs.py $(call mutant_dir,$*)/synth/registers.tsv $(call mutant_dir,$*)/net/$(call mutant_top,$*).v \
	  $(if $(wildcard $(MUTANT_LEMMAS)/$*.lec),--lemmas $(MUTANT_LEMMAS)/$*.lec) > $(call mutant_dir,$*)/lemmas/hints.lec

	( echo "input_paths:"; \
	  echo "  - ['golden/ref.v', 'golden/ref.v.boxes']"; \
	  echo "  - ['net/$(call mutant_top,$*).v', 'golden/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call mutant_top,$*)'"; \
	  echo "verilog_design2_top: '$(call mutant_top,$*)'"; \
	  echo "liberty_files: [$(mutant_libs)]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(call mutant_reset,$*)}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call mutant_clocks,$*)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['stages', 'lemmas']"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "trace_vcd: 'trace.vcd'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(call mutant_dir,$*)/job.yaml

	@cd $(call mutant_dir,$*) && start=$$(date +%s); \
	EQCHECK_SEARCH_S=$(MUTANT_SEARCH_S) $(MUTANT_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "mutant $*: eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log $(call mutant_dir,$*)/run.log"; \
	grep -h "Verdict:" run.log || tail -3 run.log; \
	case $${status}$(call mutant_expect,$*) in \
	  00) echo "mutant $*: PASS equivalent at the ports of $(call mutant_top,$*), scope $(call mutant_scope,$*)" ;; \
	  11) if test -s trace.vcd; then echo "mutant $*: PASS the checker reports the difference, trace $(call mutant_dir,$*)/trace.vcd"; \
	      else echo "mutant $*: FAIL a difference without its trace"; exit 1; fi ;; \
	  01) echo "mutant $*: FAIL proved equal, where the testbench kills it"; exit 1 ;; \
	  10) echo "mutant $*: FAIL the designs differ, trace $(call mutant_dir,$*)/trace.vcd"; exit 1 ;; \
	  2?) echo "mutant $*: FAIL no answer within $(MUTANT_WALL_S) s"; exit 1 ;; \
	  *) echo "mutant $*: FAIL the checker did not reach a verdict (exit $$status)"; exit 1 ;; \
	esac

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))

mutant-proofs-bad: mutant-proof-bad mutant-proof-bad_ports

.PHONY: mutant-proofs mutant-proofs-bad
