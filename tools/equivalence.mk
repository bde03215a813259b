# Equivalence jobs beside run_eqcheck

# Give the base proof the name that the flow calls
run_equivalence = $(run_eqcheck)

# Keep the ECO proofs to four threads, because other runs share the machine
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 3600

# Write the keys that every ECO job shares
equivalence_keys = echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "clock: [core_clk, noc_clk]"; \
  echo "control_rule: off"; \
  echo "threads: $(EQUIVALENCE_THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
  echo "report_json: report.json"

# Run the job in folder $(1) and print the verdict of step $(2). Only exit 0 is a proof; exit 2 is an
# undecided search or a used-up budget, and the outer time-out catches a run that stops answering.
define equivalence_verdict
	@cd $(1) || exit 1; \
	start=$$(date +%s); \
	timeout $$(( $(EQUIVALENCE_BUDGET_S) + 600 )) taskset -c $(PLACE_CPUS) eqcheck --config job.yml > eqcheck.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "Verdict:" eqcheck.log || tail -5 eqcheck.log; \
	case $$status in \
	  0) echo "equivalence: $(2): proved equivalent in $$seconds s" ;; \
	  1) echo "equivalence: $(2): FAIL, not equivalent ($$seconds s, $(1)/eqcheck.log)" ;; \
	  2) echo "equivalence: $(2): FAIL, undecided or out of time ($$seconds s, $(1)/eqcheck.log)" ;; \
	  124) echo "equivalence: $(2): FAIL, stopped after $$seconds s without a verdict" ;; \
	  *) echo "equivalence: $(2): FAIL, the check could not run (exit $$status, $(1)/eqcheck.log)" ;; \
	esac; \
	exit $$status
endef

# Compare ECO layout netlist $(3) with ECO synthesis netlist $(2) in folder $(1). Both copies turn scan_out
# into an inner wire, as in the base proof, because only the layout drives it. scan_en is held low.
define run_layout_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	sed -e 's/, scan_out);$$/);/' -e 's/^\( *\)output \[19:0\] scan_out;/\1wire [19:0] scan_out;/' $(2) > $(1)/in/synthesis.v
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[19:0\] scan_out;/ wire [19:0] scan_out;/' $(3) > $(1)/in/netlist.v
	@( echo "input_paths: [in/synthesis.v, in/netlist.v]"; \
	  $(equivalence_keys); \
	  echo "constants: {scan_en: 0}" ) > $(1)/job.yml
	$(call equivalence_verdict,$(1),$(4))
endef

# Compare the synthesis in folder $(2) with RTL files $(3) in folder $(1), with its stages as hints.
# The synthesis ties scan_out low as the RTL does, so both keep it and scan_en stays free.
define run_synthesis_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	taskset -c $(SYNTH_CPUS) gatesyn ref --top $(DESIGN) $(foreach lib,$(MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(lib).lib) \
	  --findings $(1)/in/reference.found -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
	cp $(2)/synth.v $(1)/in/netlist.v
	cp -r $(2)/stages $(1)/in/stages
	@( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  $(equivalence_keys); \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']" ) > $(1)/job.yml
	$(call equivalence_verdict,$(1),$(4))
endef

# Compare the patch as the ECO layout wires it, $(2), with the patch logic in $(3) in folder $(1). Both are
# combinational, so a fault is refuted at once where the whole design's proof can end undecided.
define run_patch_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	taskset -c $(SYNTH_CPUS) gatesyn ref --top eco_patch --findings $(1)/in/reference.found -o $(1)/in/reference.v $(3) \
	  > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
	cp $(2) $(1)/in/netlist.v
	@( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'eco_patch'"; \
	  echo "verilog_design2_top: 'eco_patch'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(ECO_LOGIC_LIBS)))]"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "report_json: report.json" ) > $(1)/job.yml
	$(call equivalence_verdict,$(1),$(4))
endef
