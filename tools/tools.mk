# Tool invocations

# Threads and the processors they are pinned to
SYNTH_THREADS := 4
PLACE_THREADS := 8
SYNTH_CPUS ?= 0-3
PLACE_CPUS ?= 4-11

# Synthesis runs the project's script
SYNTH = taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl

# The ECO patch is synthesized from the slow corner's LVT cells
ECO_LOGIC_LIBS = $(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Layout runs one stage script and exits, failing on the first Tcl error
LAYOUT = taskset -c $(PLACE_CPUS) laypnr -exit

# Liberty files that name every cell of the layout netlists
EQUIVALENCE_LIBS = $(foreach flavor,L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)VT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Equivalence of the stitched netlist with the RTL: the reference leaves out scan_out, which only the
# layout drives, and the netlist's copy turns scan_out into a wire; scan_en is held low
define run_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(lib).lib) \
	  --remove-port scan_out --findings $(1)/in/reference.found -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[19:0\] scan_out;/ wire [19:0] scan_out;/' $(2) > $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, noc_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PLACE_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json" ) > $(1)/job.yml
	cd $(1) && taskset -c $(PLACE_CPUS) eqcheck --config job.yml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,

# Simulation of netlists from X and of the RTL in four states
SIM_THREADS := 4
SIM_CPUS ?= 11-14
SIM_NETLIST = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps
SIM_FOURSTATE = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# Routing sources laypnr's repair on extracted routes through this hook
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# The ECO stage places and routes its edits through this hook
export ECO_EDIT_HOOK := tools/eco_edits.tcl

# The ECO patch is synthesized onto the spare types alone, every other cell of the libraries barred
ECO_SPARE_SYNTH = taskset -c $(SYNTH_CPUS) gatesyn --top eco_patch $(foreach lib,$(ECO_LOGIC_LIBS),--lib $(lib)) --threads 1 \
  --same-polarity $$(python3 scripts/spare_types.py --barred $(ECO_LOGIC_LIBS) | sed 's/^/--dont-use /')
