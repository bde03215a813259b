# Build of melksham_attn

DESIGN := melksham_attn
RTL_DIR ?= rtl
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(DESIGN)
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_BUILD := $(ECO_ROOT)/$(DESIGN)
LOGS := $(BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
RTL_FILES = $(RTL_DIR)/attn_pkg.sv $(filter-out $(RTL_DIR)/attn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
NETLIST := $(BUILD)/synth/synth.v
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk $(SDC_FILES)

include tools/tools.mk

export DESIGN PLATFORM_DIR
export TOP := $(DESIGN)
export BUILD_DIR := $(BUILD)
export NETLIST
export SYNTH_DIR := $(BUILD)/synth
export SDC_FILE := constraints/melksham_attn.func.sdc
export MACROS SYNTH_THREADS PLACE_THREADS
export RTL_FILES

.PHONY: boundary-compare ir-offsets parasitics-correlation repair-causes cell-classes cell-classes-fails eco-signoff scan-shift-eco scan-shift-final check-topk check-topk-fails clock-figures check-sources check-sources-fails
.PHONY: all synth floorplan power scan global-place spares stitch place cts global-route route final picture signoff check-slvt ci-flow early equivalence check-floorplan check-floorplan-fails clean FORCE

all: place

# Rewrite a stage's input sums only when their content changes, so that stages follow content, not dates
define input_sums
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one layout stage script with its log
define layout_stage
	@echo "layout: $(1)"
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	@grep -h "^floorplan:\|^spares:\|^scan:\|^place:\|^cts:\|^global_route:\|^route:\|^final:\|^check:" $(LOGS)/$(1).log || true
endef

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth.sums: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	$(input_sums)

$(NETLIST): $(BUILD)/synth.sums
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(SYNTH) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep "cells\|registers\|slack" $(SYNTH_DIR)/results.txt
	@cat $(SYNTH_DIR)/flavors.txt

# Layout stages, each from the checkpoint of the one before
floorplan: $(BUILD)/floorplan.odb
power: $(BUILD)/power.odb
scan: $(BUILD)/scan.odb
global-place: $(BUILD)/global_place.odb
spares: $(BUILD)/spares.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.sums: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sums
	$(call layout_stage,floorplan)

$(BUILD)/power.sums: $(BUILD)/floorplan.odb flow/power.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/power.odb: $(BUILD)/power.sums
	$(call layout_stage,power)

$(BUILD)/scan.sums: $(BUILD)/power.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/scan.odb: $(BUILD)/scan.sums
	$(call layout_stage,scan)

$(BUILD)/global_place.sums: $(BUILD)/scan.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/global_place.odb: $(BUILD)/global_place.sums
	$(call layout_stage,global_place)

$(BUILD)/spares.sums: $(BUILD)/global_place.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/spares.odb: $(BUILD)/spares.sums
	$(call layout_stage,spares)

$(BUILD)/stitch.sums: $(BUILD)/spares.odb flow/stitch.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/stitch.odb: $(BUILD)/stitch.sums
	$(call layout_stage,stitch)

$(BUILD)/place.sums: $(BUILD)/stitch.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/place.odb: $(BUILD)/place.sums
	$(call layout_stage,place)

cts: $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb

$(BUILD)/cts.sums: $(BUILD)/place.odb flow/cts.tcl flow/restitch.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/cts.odb: $(BUILD)/cts.sums
	$(call layout_stage,cts)

$(BUILD)/global_route.sums: $(BUILD)/cts.odb flow/global_route.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/global_route.odb: $(BUILD)/global_route.sums
	$(call layout_stage,global_route)

$(BUILD)/route.sums: $(BUILD)/global_route.odb flow/route.tcl flow/extract.tcl flow/reports.tcl $(ROUTE_REPAIR_HOOK) $(ECO_EDIT_HOOK) $(FLOW_COMMON) FORCE
	$(input_sums)
$(BUILD)/route.odb: $(BUILD)/route.sums
	$(call layout_stage,route)

# Final database, GDS and hand-off views
FINAL := $(BUILD)/final
KLAYOUT ?= klayout

# Sign-off's extractor, OpenROAD's own, gives the final parasitics, because the router's extraction reads
# long unbroken clock trunks up to 13 ps faster (runs/013-recovery.rst)
EXTRACT = taskset -c $(PLACE_CPUS) openroad -no_splash -no_init -threads 1 -exit
export EXTRACT_COMMAND := $(EXTRACT)
MODEL_CORNERS := slow typical fast
MODEL_MODES := func shift
CELL_GDS = $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

final: $(FINAL)/final.gds

$(BUILD)/final.sums: $(BUILD)/route.odb flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/timing_model.tcl flow/merge_gds.py scripts/check_spares.py scripts/cell_classes.py $(FLOW_COMMON) FORCE
	$(input_sums)

# Write the final database, the hand-off views and the GDS of the routed design in build folder $(1), with
# $(2) naming its layout to the spare check. The macros ship without layouts, so their cells stay empty in the GDS.
# The spare table is kept whatever the check's verdict, which the manifest records and check-spares judges.
define final_views
	@mkdir -p $(1)/final/views $(1)/logs
	@echo "layout: final ($(1))"
	BUILD_DIR=$(1) $(LAYOUT) flow/final.tcl > $(1)/logs/final.log 2>&1 || (tail -20 $(1)/logs/final.log; exit 1)
	@grep -h "^final:" $(1)/logs/final.log
	rm -f $(1)/final/spare_cells.txt
	taskset -c $(PLACE_CPUS) $(SPARES_CHECK) $(2) --list $(1)/final/spare_cells.txt > $(1)/logs/check_spares.log 2>&1; \
	  test -s $(1)/final/spare_cells.txt || { tail -20 $(1)/logs/check_spares.log; exit 1; }
	@grep -h "^spares: [0-9]* used\|^spares: PASS\|^spares: FAIL" $(1)/logs/check_spares.log
	EXTRACT_DEF=$(1)/final/final.def EXTRACT_SPEF=$(1)/final/$(DESIGN).spef BUILD_DIR=$(1) $(EXTRACT) flow/extract.tcl > $(1)/logs/extract.log 2>&1 || (tail -20 $(1)/logs/extract.log; exit 1)
	@grep -h "^extract:" $(1)/logs/extract.log
	BUILD_DIR=$(1) $(LAYOUT) flow/final_report.tcl > $(1)/logs/final_report.log 2>&1 || (tail -20 $(1)/logs/final_report.log; exit 1)
	@grep -h "^final:" $(1)/logs/final_report.log
	for file in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$file > $(1)/final/views/$$(basename $$file); done
	for mode in $(MODEL_MODES); do for corner in $(MODEL_CORNERS); do \
	  log=$(1)/logs/timing_model_$${mode}_$$corner.log; \
	  MODEL_MODE=$$mode MODEL_CORNER=$$corner BUILD_DIR=$(1) $(LAYOUT) flow/timing_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h "^final:" $$log; \
	done; done
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(1)/final/final.def -rd top=$(DESIGN) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fake.*' -rd out=$(1)/final/final.gds > $(1)/logs/merge_gds.log 2>&1 || (tail -20 $(1)/logs/merge_gds.log; exit 1)
	@grep "^merge_gds:" $(1)/logs/merge_gds.log
endef

$(FINAL)/final.gds: $(BUILD)/final.sums
	$(call final_views,$(BUILD),--base $(FINAL)/final.def)

# Pictures of the routed block: the floorplan view for the README and the routed view for the run records.
# The viewer's display controls need its GUI, which draws offscreen here.
picture: $(FINAL)/final.gds
	PICTURE=runs/$(DESIGN).png ROUTED_PICTURE=runs/$(DESIGN)_routed.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PLACE_CPUS) openroad -gui -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	@grep "^picture:" $(LOGS)/picture.log

# Whole sign-off from the checkout: GDS, the project's own checks and the sign-off command. Each check runs
# even when one before it fails, and the target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-sources check-slvt check-topk scan-shift-final fourstate clock-figures check-spares

signoff: $(FINAL)/final.gds
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Whole sign-off of the ECO revision on its routed database, with the scan shift of its netlist, the frozen
# macros and supply grid, and its equivalence with the ECO RTL
eco-signoff: $(ECO_BUILD)/final/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	$(MAKE) --no-print-directory scan-shift-eco || { echo "make eco-signoff: scan-shift-eco failed"; status=1; }; \
	$(MAKE) --no-print-directory check-frozen || { echo "make eco-signoff: check-frozen failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-masks || { echo "make eco-signoff: eco-masks failed"; status=1; }; \
	$(MAKE) --no-print-directory check-spares-eco || { echo "make eco-signoff: check-spares-eco failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-equivalence || { echo "make eco-signoff: eco-equivalence failed"; status=1; }; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

scan-shift-eco: $(ECO_BUILD)/final/final.gds
	SIM_NETLIST="$(SIM_NETLIST)" tests/scan/run_scan_shift.sh --chains $(BUILD)/scan_chains_cts.txt $(ECO_BUILD)/final/$(DESIGN).v

# IR feed points in the sign-off file against those that the grid's DEF gives now; the bump model must differ
check-sources: $(BUILD)/power.odb
	python3 scripts/power_sources.py $(BUILD)/power.def > $(BUILD)/power_sources.txt
	for config in signoff/$(DESIGN).toml signoff/$(DESIGN)_eco.toml; do \
	  grep '^sources\.' $$config | diff -q - $(BUILD)/power_sources.txt > /dev/null || \
	    { echo "check-sources: the feed points in $$config are not those of the grid"; exit 1; }; \
	done
	@echo "check-sources: the sign-off feed points of both revisions match the grid"

check-sources-fails: $(BUILD)/power.odb
	python3 scripts/power_sources.py --model bumps $(BUILD)/power.def > $(BUILD)/power_sources_bumps.txt
	if grep '^sources\.' signoff/$(DESIGN).toml | diff -q - $(BUILD)/power_sources_bumps.txt > /dev/null; then \
	  echo "check-sources-fails: other feed points passed"; exit 1; fi
	@echo "check-sources-fails: other feed points are refused"

# Sign-off's IR check with the chip's M8 straps moved: half a pitch (rails exchanged), and each rail's outer
# row 50 um from the die's north and south edges
IR_SHIFTS := 25 -13.52 11.48 -1.07 23.93

ir-offsets: $(FINAL)/final.gds
	python3 scripts/ir_offsets.py --config signoff/$(DESIGN).toml --def $(BUILD)/power.def --out $(BUILD)/ir_offsets \
	  $(foreach shift,$(IR_SHIFTS),--shift=$(shift))

# Clock insertion delay and skew of registers and macros, per clock and corner
clock-figures: $(FINAL)/final.gds
	$(LAYOUT) scripts/clock_figures.tcl > $(LOGS)/clock_figures.log 2>&1 || (tail -20 $(LOGS)/clock_figures.log; exit 1)
	@grep "^clock:" $(LOGS)/clock_figures.log

# Reserve of the selector's compare and insert on the routed design, and its failure at a reserve no path meets
check-topk: $(FINAL)/final.gds
	$(LAYOUT) scripts/check_topk_reserve.tcl > $(LOGS)/check_topk.log 2>&1 || (grep "^topk:" $(LOGS)/check_topk.log; exit 1)
	@grep "^topk:" $(LOGS)/check_topk.log

check-topk-fails: $(FINAL)/final.gds
	if RESERVE_PCT=25 $(LAYOUT) scripts/check_topk_reserve.tcl > $(LOGS)/check_topk_fails.log 2>&1; then \
	  echo "check-topk-fails: the check passed a reserve of 25%"; exit 1; fi
	@grep "^topk:" $(LOGS)/check_topk_fails.log

# Scan shift through every chain of the routed netlist
scan-shift-final: $(FINAL)/final.gds
	SIM_NETLIST="$(SIM_NETLIST)" tests/scan/run_scan_shift.sh --chains $(BUILD)/scan_chains_cts.txt $(FINAL)/$(DESIGN).v

# Cells of each stage by class, read from the DEFs of a finished run, which this target never rebuilds
CELL_CLASS_STAGES := place cts global_route route
CELL_CLASS_DEFS := $(foreach stage,$(CELL_CLASS_STAGES),$(BUILD)/$(stage).def) $(FINAL)/final.def

cell-classes: $(CELL_CLASS_DEFS)
	python3 scripts/cell_classes.py --design $(DESIGN) --lef $(CELL_LEFS) --out $(BUILD)/cell_classes.txt \
	  $(foreach stage,$(CELL_CLASS_STAGES),--stage $(stage)=$(BUILD)/$(stage).def) --stage final=$(FINAL)/final.def

# Spare cells of the routed base layout against the group plan of the settings and the list written at their
# insertion, read from a finished run
.PHONY: check-spares check-spares-eco check-spares-fails
SPARES_CHECK = python3 scripts/check_spares.py --lef $(CELL_LEFS) --settings flow/settings.tcl --sdc $(SDC_FILE) --spares $(BUILD)/spares.txt
SPARE_FAILS := $(BUILD)/spare_fails

check-spares: $(FINAL)/final.def
	$(SPARES_CHECK) --base $(FINAL)/final.def

# Spares of the ECO revision against the base: none added, removed, moved or resized, and each used one listed
check-spares-eco: $(FINAL)/final.def $(ECO_BUILD)/final/final.def
	$(SPARES_CHECK) --base $(FINAL)/final.def --eco $(ECO_BUILD)/final/final.def --list $(ECO_BUILD)/spare_use.txt

# The check must refuse copies of the base layout without the group that alone covers the most cells, with one
# spare resized and with one spare output on a net, and an ECO copy with one spare moved
check-spares-fails: $(FINAL)/final.def
	@mkdir -p $(SPARE_FAILS)
	$(SPARES_CHECK) --base $(FINAL)/final.def > $(SPARE_FAILS)/base.log 2>&1 || true
	@group=$$(sed -n 's/^spares: group \([0-9]*\) alone covers .*/\1/p' $(SPARE_FAILS)/base.log); \
	test -n "$$group" || { tail -5 $(SPARE_FAILS)/base.log; echo "check-spares-fails: no group alone covers a cell"; exit 1; }; \
	echo "check-spares-fails: taking out group $$group"; \
	awk -v prefix="spare_g$${group}_" '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } !(inside && index($$2, prefix) == 1)' \
	  $(FINAL)/final.def | sed -e "s/ ( spare_g$${group}_[^ ]* [^ ]* )//g" > $(SPARE_FAILS)/no_group.def
	sed -e 's/^\( *- spare_g1_NAND2x1_0 \)NAND2x1_ASAP7_75t_L /\1NAND2x2_ASAP7_75t_L /' $(FINAL)/final.def > $(SPARE_FAILS)/resized.def
	@grep -F -e "- spare_g1_NAND2x1_0 NAND2x2_ASAP7_75t_L " $(SPARE_FAILS)/resized.def
	sed -e 's/^\( *- spare_g1_tie0 \)/\1( spare_g1_NAND2x1_0 Y ) /' $(FINAL)/final.def > $(SPARE_FAILS)/driven_output.def
	@grep -F -e "- spare_g1_tie0 ( spare_g1_NAND2x1_0 Y ) " $(SPARE_FAILS)/driven_output.def | cut -c1-120
	awk '$$2 == "spare_g1_INVx2_0" && $$6 == "(" { $$7 += 540 } { print }' $(FINAL)/final.def > $(SPARE_FAILS)/moved.def
	@grep -F -e "- spare_g1_INVx2_0 " $(SPARE_FAILS)/moved.def
	@base_cells=$$(sed -n 's/^spares: FAIL \([0-9]*\) placed standard cells lie further.*/\1/p' $(SPARE_FAILS)/base.log); \
	for copy in no_group resized driven_output moved; do \
	  case $$copy in \
	    no_group) revision="--base $(SPARE_FAILS)/$$copy.def"; expected="placed standard cells lie further";; \
	    resized) revision="--base $(SPARE_FAILS)/$$copy.def"; expected="spare_g1_NAND2x1_0 is NAND2x2_ASAP7_75t_L";; \
	    driven_output) revision="--base $(SPARE_FAILS)/$$copy.def"; expected="spare_g1_NAND2x1_0 output Y is on net spare_g1_tie0";; \
	    moved) revision="--base $(FINAL)/final.def --eco $(SPARE_FAILS)/$$copy.def"; expected="spare_g1_INVx2_0 moved";; \
	  esac; \
	  if $(SPARES_CHECK) $$revision > $(SPARE_FAILS)/$$copy.log 2>&1; then \
	    echo "check-spares-fails: the check passed $$copy.def"; exit 1; fi; \
	  grep -F "$$expected" $(SPARE_FAILS)/$$copy.log || { grep "FAIL" $(SPARE_FAILS)/$$copy.log; \
	    echo "check-spares-fails: $$copy.def failed for another reason"; exit 1; }; \
	  if [ $$copy = no_group ]; then \
	    cells=$$(sed -n 's/^spares: FAIL \([0-9]*\) placed standard cells lie further.*/\1/p' $(SPARE_FAILS)/$$copy.log); \
	    [ "$$cells" -gt "$${base_cells:-0}" ] || { echo "check-spares-fails: no more cells uncovered than in the base"; exit 1; }; \
	  fi; \
	  echo "check-spares-fails: $$copy.def is refused"; \
	done
	rm -f $(SPARE_FAILS)/*.def

# The router's extraction of the final layout against sign-off's, net by net and in the timer
parasitics-correlation: $(FINAL)/final.gds
	taskset -c $(PLACE_CPUS) python3 scripts/parasitics_correlation.py --def $(FINAL)/final.def --db $(FINAL)/final.odb \
	  --spef flow=$(FINAL)/router.spef --spef signoff=$(FINAL)/$(DESIGN).spef --work $(BUILD)/correlation --layout "$(LAYOUT)"

# Hold and repair cells of the routed layout by cause, with sign-off's power of each instance where a
# whole run has left one (POWER_TABLE); a finished run's databases are read and never rebuilt here
POWER_TABLE ?= build/signoff/$(DESIGN)/power/instances.tsv
CAUSES := $(BUILD)/repair_causes
repair-causes:
	@mkdir -p $(CAUSES)
	CAUSES_PART=structure CAUSES_OUT=$(CAUSES) CAUSES_DB=$(FINAL)/final.odb $(LAYOUT) scripts/repair_causes.tcl > $(LOGS)/causes_structure.log 2>&1 || (tail -5 $(LOGS)/causes_structure.log; exit 1)
	for stage in place cts global_route; do \
	  CAUSES_PART=names CAUSES_OUT=$(CAUSES) CAUSES_DB=$(BUILD)/$$stage.odb $(LAYOUT) scripts/repair_causes.tcl > $(LOGS)/causes_names_$$stage.log 2>&1 || { tail -5 $(LOGS)/causes_names_$$stage.log; exit 1; }; \
	done
	for mode in func shift; do for corner in fast slow; do \
	  CAUSES_PART=timing CAUSES_MODE=$$mode CAUSES_CORNER=$$corner CAUSES_OUT=$(CAUSES) CAUSES_DB=$(FINAL)/final.odb CAUSES_SPEF=$(FINAL)/$(DESIGN).spef \
	    $(LAYOUT) scripts/repair_causes.tcl > $(LOGS)/causes_$${mode}_$$corner.log 2>&1 || { tail -5 $(LOGS)/causes_$${mode}_$$corner.log; exit 1; }; \
	done; done
	if [ -f $(POWER_TABLE) ]; then \
	  python3 scripts/repair_causes.py --dir $(CAUSES) --power $(POWER_TABLE); \
	else \
	  python3 scripts/repair_causes.py --dir $(CAUSES) --no-power "no sign-off power table at $(POWER_TABLE)"; \
	fi

# The same count must fail on copies of the placed DEF with an unknown master, an unknown name or a wrong header
cell-classes-fails: $(BUILD)/place.def
	python3 scripts/cell_classes.py --design $(DESIGN) --lef $(CELL_LEFS) --selftest --stage place=$(BUILD)/place.def

# SLVT share of the routed netlist
check-slvt: $(FINAL)/final.gds
	python3 scripts/slvt_share.py $(FINAL)/$(DESIGN).v

# Continuous integration: through global placement and scan stitching, then the checks
ci-flow: $(BUILD)/checks.sums
	$(call layout_stage,checks)
	CHECK_STAGE=stitch $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || (grep "^check" $(LOGS)/check_floorplan.log; exit 1)
	@grep "^check" $(LOGS)/check_floorplan.log

$(BUILD)/checks.sums: $(BUILD)/stitch.odb flow/checks.tcl scripts/check_floorplan.tcl $(FLOW_COMMON) FORCE
	$(input_sums)

# Floorplan and scan targets of the routed design, whose chains follow the clock tree
check-floorplan: $(BUILD)/route.odb
	CHECK_STAGE=route $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || (grep "^check" $(LOGS)/check_floorplan.log; exit 1)
	@grep "^check" $(LOGS)/check_floorplan.log

# The same check must fail on the stitched design with one K bank turned the wrong way
check-floorplan-fails: $(BUILD)/stitch.odb
	sed -e '/g_kbank\\\[1\\\].*fakeram7_256x256/s/) N ;/) FN ;/' $(BUILD)/stitch.def > $(BUILD)/bad_orientation.def
	@grep -F "FN ;" $(BUILD)/bad_orientation.def | grep -F "g_kbank\\[1\\]"
	if CHECK_DEF=$(BUILD)/bad_orientation.def $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a turned bank"; exit 1; fi
	@grep "FAIL" $(LOGS)/check_floorplan_fails.log

# Outline, pins, supply nets and macro places of both revisions' final layouts against an earlier
# release's DEF, which REFERENCE_DEF names (the power-grid DEF that `make power` writes at that
# release's commit); the first call also checks that a moved pin and a moved macro are found
REFERENCE_DEF ?=
boundary-compare: $(FINAL)/final.gds $(ECO_BUILD)/final/final.gds
	@test -f "$(REFERENCE_DEF)" || { echo "boundary-compare: FAIL REFERENCE_DEF names no file: '$(REFERENCE_DEF)'"; exit 1; }
	python3 scripts/boundary_compare.py --selftest $(REFERENCE_DEF) $(FINAL)/final.def
	python3 scripts/boundary_compare.py $(REFERENCE_DEF) $(ECO_BUILD)/final/final.def

# Sign-off of the constraints and taps on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# Equivalence of the last netlist of the continuous-integration flow with the RTL
equivalence: $(BUILD)/stitch.odb
	$(call run_equivalence,$(abspath $(realpath $(BUILD_ROOT))/$(DESIGN)/equivalence),$(BUILD)/stitch.v)

# Scan shift of the stitched netlist and four-state runs of the RTL
.PHONY: scan-shift scan-shift-fails fourstate

scan-shift: $(BUILD)/stitch.odb
	SIM_NETLIST="$(SIM_NETLIST)" tests/scan/run_scan_shift.sh --chains $(BUILD)/scan_chains.txt $(BUILD)/stitch.v

# The same test must fail on a copy with one chain and one macro write enable broken
scan-shift-fails: $(BUILD)/stitch.odb
	SIM_NETLIST="$(SIM_NETLIST)" tests/scan/run_scan_shift.sh --selftest --chains $(BUILD)/scan_chains.txt $(BUILD)/stitch.v

fourstate:
	SIM_FOURSTATE="$(SIM_FOURSTATE)" tests/run_fourstate.sh

# ECO revision's RTL: the frozen RTL with the ECO patch, in a copy
.PHONY: eco-rtl eco-bench eco-synth eco

eco-rtl:
	rm -rf $(ECO_ROOT)/rtl
	mkdir -p $(ECO_ROOT)
	cp -r rtl $(ECO_ROOT)/rtl
	cd $(ECO_ROOT) && patch -p1 -F0 --no-backup-if-mismatch < $(abspath eco/rtl.patch)

# Testbench runs of the ECO revision's RTL with its own cases
eco-bench: eco-rtl
	tests/run_bench.sh --rtl $(ECO_ROOT)/rtl --cases tests/eco_cases --build $(ECO_ROOT)/bench

# Synthesis of the ECO revision's RTL, the reference for the equivalence of the ECO layout
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_ROOT)/rtl BUILD_ROOT=$(ECO_ROOT)

# ECO stage on the routed base database as a metal-only change: the changed logic is synthesized onto the
# spare types alone, each gate takes the nearest free spare of its type, and only the changed nets are routed,
# among the other nets' wires held as they were
eco: $(ECO_BUILD)/final/final.gds

# The router's own steps for the changed nets stand in this hook
export ECO_ROUTE_HOOK := tools/eco_route.tcl
ECO_SCRIPTS := scripts/eco_points.py scripts/eco_spares.py scripts/eco_wires.py scripts/spare_types.py
ECO_FLOW := flow/eco.tcl flow/eco_route.tcl flow/eco_join.tcl flow/reports.tcl

$(ECO_BUILD)/eco.sums: $(FINAL)/final.gds eco/attn_eco_slots.sv $(ECO_SCRIPTS) $(ECO_FLOW) $(ECO_ROUTE_HOOK) $(FLOW_COMMON) FORCE
	$(input_sums)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/eco.sums
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_points.py --netlist $(FINAL)/$(DESIGN).v --kit $(PLATFORM_DIR)/verilog/stdcell \
	  $(foreach lib,$(ECO_LOGIC_LIBS),--liberty $(lib)) --patch $(ECO_BUILD)/eco_patch.sv --out $(ECO_BUILD)/points.json \
	  > $(ECO_BUILD)/logs/eco_points.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_points.log; exit 1)
	$(ECO_SPARE_SYNTH) -o $(ECO_BUILD)/eco_mapped.v $(ECO_BUILD)/eco_patch.sv eco/attn_eco_slots.sv \
	  > $(ECO_BUILD)/logs/eco_mapped.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_mapped.log; exit 1)
	rm -f $(ECO_BUILD)/eco_avoid.txt $(ECO_BUILD)/eco_route_blame.txt
	@blame=""; \
	for attempt in 1 2 3 4; do \
	  echo "layout: eco, try $$attempt"; \
	  python3 scripts/eco_spares.py --mapped $(ECO_BUILD)/eco_mapped.v --points $(ECO_BUILD)/points.json --def $(FINAL)/final.def \
	    --out $(ECO_BUILD)/edits.tcl --avoid $(ECO_BUILD)/eco_avoid.txt $$blame > $(ECO_BUILD)/logs/eco_spares.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/logs/eco_spares.log; exit 1; }; \
	  grep "avoided\|spares used" $(ECO_BUILD)/logs/eco_spares.log; \
	  ECO_BASE_DB=$(FINAL)/final.odb ECO_EDITS=$(ECO_BUILD)/edits.tcl BUILD_DIR=$(ECO_BUILD) \
	    $(LAYOUT) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }; \
	  grep -h "^eco:" $(ECO_BUILD)/logs/eco.log; \
	  python3 scripts/eco_wires.py hold --def $(ECO_BUILD)/eco_patched.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --route $(ECO_BUILD)/eco_route_nets.txt --out $(ECO_BUILD)/eco_scratch.def || exit 1; \
	  rm -f $(ECO_BUILD)/eco_route_blame.txt; \
	  if BUILD_DIR=$(ECO_BUILD) $(LAYOUT) flow/eco_route.tcl > $(ECO_BUILD)/logs/eco_route.log 2>&1; then \
	    grep -h "^route:\|^eco: round" $(ECO_BUILD)/logs/eco_route.log; break; fi; \
	  grep -h "^route:\|^eco: round\|Error" $(ECO_BUILD)/logs/eco_route.log; \
	  test -s $(ECO_BUILD)/eco_route_blame.txt -a $$attempt -lt 4 || exit 1; \
	  blame="--blame $(ECO_BUILD)/eco_route_blame.txt"; \
	done
	python3 scripts/eco_wires.py splice --def $(ECO_BUILD)/eco_patched.def --routed $(ECO_BUILD)/eco_scratch_routed.def \
	  --route $(ECO_BUILD)/eco_route_nets.txt --out $(ECO_BUILD)/eco_routed.def
	BUILD_DIR=$(ECO_BUILD) $(LAYOUT) flow/eco_join.tcl > $(ECO_BUILD)/logs/eco_join.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_join.log; exit 1)
	@grep -h "^route:" $(ECO_BUILD)/logs/eco_join.log

$(ECO_BUILD)/final.sums: $(ECO_BUILD)/route.odb flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/timing_model.tcl flow/merge_gds.py scripts/check_spares.py scripts/cell_classes.py $(FLOW_COMMON) FORCE
	$(input_sums)

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final.sums
	$(call final_views,$(ECO_BUILD),--base $(FINAL)/final.def --eco $(ECO_BUILD)/final/final.def)

clean:
	rm -rf $(BUILD)

# Masks that the ECO changes: shapes added and removed on each layer against the base layout, and the nets rerouted;
# it fails if a cell, a place or a supply net differs
.PHONY: eco-masks
eco-masks: $(ECO_BUILD)/final/final.gds
	python3 scripts/eco_masks.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO_BUILD)/eco_masks.txt \
	  $(FINAL)/final.def $(ECO_BUILD)/final/final.def

# Macros, supply grid and registers of the ECO layout against the signed-off base layout
.PHONY: check-frozen check-frozen-fails
FROZEN_FAILS := $(ECO_BUILD)/frozen_fails

check-frozen: $(ECO_BUILD)/final/final.gds
	python3 scripts/check_frozen.py --macros "$(MACROS)" $(FINAL)/final.def $(ECO_BUILD)/final/final.def

# The same check must refuse a copy with the pooled-key macro moved by 1.08 um and a copy with one M7 strap widened
check-frozen-fails: $(ECO_BUILD)/final/final.gds
	@mkdir -p $(FROZEN_FAILS)
	awk '$$2 == "u_pooled.u_macro" && $$6 == "(" { $$7 += 1080 } { print }' $(ECO_BUILD)/final/final.def > $(FROZEN_FAILS)/moved_macro.def
	@grep -F -e "- u_pooled.u_macro " $(FROZEN_FAILS)/moved_macro.def
	sed -e '0,/ NEW M7 544 /s// NEW M7 576 /' $(ECO_BUILD)/final/final.def > $(FROZEN_FAILS)/wide_strap.def
	@grep -m1 -F " NEW M7 576 " $(FROZEN_FAILS)/wide_strap.def
	@for copy in moved_macro wide_strap; do \
	  if python3 scripts/check_frozen.py --macros "$(MACROS)" $(FINAL)/final.def $(FROZEN_FAILS)/$$copy.def > $(FROZEN_FAILS)/$$copy.log 2>&1; then \
	    echo "check-frozen-fails: the check passed $$copy.def"; exit 1; fi; \
	  cat $(FROZEN_FAILS)/$$copy.log; \
	  echo "check-frozen-fails: $$copy.def is refused"; \
	done
	rm -f $(FROZEN_FAILS)/*.def

# Equivalence of the ECO revision in two steps: its layout netlist against the ECO synthesis, which keeps the
# register names, and that synthesis against the ECO RTL with the synthesis stages as hints. Both must be proved.
include tools/equivalence.mk
.PHONY: eco-equivalence eco-layout-equivalence eco-synthesis-equivalence eco-equivalence-fails
ECO_EQUIVALENCE = $(abspath $(realpath $(BUILD_ROOT))/eco/$(DESIGN)/equivalence)
ECO_NETLIST ?= $(ECO_BUILD)/final/$(DESIGN).v
ECO_LAYOUT_JOB ?= layout
ECO_RTL_FILES = $(ECO_ROOT)/rtl/attn_pkg.sv $(filter-out $(ECO_ROOT)/rtl/attn_pkg.sv,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv)))

eco-equivalence: eco-synth
	@status=0; \
	for step in eco-layout-equivalence eco-synthesis-equivalence eco-patch-equivalence; do \
	  $(MAKE) --no-print-directory $$step || { echo "make eco-equivalence: $$step failed"; status=1; }; \
	done; \
	exit $$status

eco-layout-equivalence: $(ECO_BUILD)/final/final.gds $(ECO_BUILD)/synth/synth.v
	$(call run_layout_equivalence,$(ECO_EQUIVALENCE)/$(ECO_LAYOUT_JOB),$(ECO_BUILD)/synth/synth.v,$(ECO_NETLIST),ECO layout against ECO synthesis)

# The spares that the layout wires for the patch, against the patch logic that the ECO stage synthesized
ECO_PATCH_JOB ?= patch
eco-patch-equivalence: $(ECO_BUILD)/final/final.gds
	@mkdir -p $(ECO_EQUIVALENCE)
	python3 scripts/eco_extract.py --netlist $(ECO_NETLIST) --edits $(ECO_BUILD)/edits.tcl --points $(ECO_BUILD)/points.json \
	  --out $(ECO_EQUIVALENCE)/$(ECO_PATCH_JOB)_wired.v
	$(call run_patch_equivalence,$(ECO_EQUIVALENCE)/$(ECO_PATCH_JOB),$(ECO_EQUIVALENCE)/$(ECO_PATCH_JOB)_wired.v,$(ECO_BUILD)/eco_patch.sv eco/attn_eco_slots.sv,ECO patch as wired against the patch logic)

eco-synthesis-equivalence: $(ECO_BUILD)/synth/synth.v
	$(call run_synthesis_equivalence,$(ECO_EQUIVALENCE)/synthesis,$(ECO_BUILD)/synth,$(ECO_RTL_FILES),ECO synthesis against ECO RTL)

# The layout step must refute a copy of the ECO netlist with the cell that drives tc_in_ready made an inverter.
# The patch step must refute a copy with a spare in the fan-in of the selector's new list enable given the other
# of NAND2 and NOR2, and one with an AND-OR or OR-AND spare there with two inputs exchanged. The whole design's
# proof of such copies ends undecided, since the fault shows only after a score has passed the scorer.
eco-equivalence-fails: $(ECO_BUILD)/final/final.gds
	@mkdir -p $(ECO_EQUIVALENCE)
	perl -0pe 's/^ \S+ (\S+) \((\s*)\.A\(([^()]*)\),(\s*)\.Y\(tc_in_ready\)\);/ INVx2_ASAP7_75t_L $$1 ($$2.A($$3),$$4.Y(tc_in_ready));/m' \
	  $(ECO_BUILD)/final/$(DESIGN).v > $(ECO_EQUIVALENCE)/inverted_ready.v
	@grep -B1 -F ".Y(tc_in_ready)" $(ECO_EQUIVALENCE)/inverted_ready.v | grep -F " INVx2_ASAP7_75t_L "
	python3 scripts/eco_mutant.py --kind function --edits $(ECO_BUILD)/edits.tcl --netlist $(ECO_BUILD)/final/$(DESIGN).v --out $(ECO_EQUIVALENCE)/wrong_function.v
	python3 scripts/eco_mutant.py --kind swap --edits $(ECO_BUILD)/edits.tcl --netlist $(ECO_BUILD)/final/$(DESIGN).v --out $(ECO_EQUIVALENCE)/swapped_input.v
	@status=0; \
	for copy in inverted_ready:eco-layout-equivalence:ECO_LAYOUT_JOB wrong_function:eco-patch-equivalence:ECO_PATCH_JOB \
	    swapped_input:eco-patch-equivalence:ECO_PATCH_JOB; do \
	  name=$${copy%%:*}; step=$${copy#*:}; job=$${step#*:}; step=$${step%%:*}; \
	  $(MAKE) --no-print-directory $$step ECO_NETLIST=$(ECO_EQUIVALENCE)/$$name.v $$job=$$name \
	    > $(ECO_EQUIVALENCE)/$$name.log 2>&1; grep "^equivalence:" $(ECO_EQUIVALENCE)/$$name.log; \
	  if grep -q "^equivalence: .*: FAIL, not equivalent" $(ECO_EQUIVALENCE)/$$name.log; then \
	    echo "eco-equivalence-fails: $$name.v is refuted by $$step"; \
	  else \
	    echo "eco-equivalence-fails: FAIL, $$name.v is not refuted by $$step"; status=1; \
	  fi; \
	done; \
	exit $$status

# Hand-off views of both revisions for the chip, each in its own folder under build/handoff with a manifest
.PHONY: handoff handoff-fails

HANDOFF_ROOT := $(BUILD_ROOT)/handoff
HANDOFF_MODES := func shift
SIGNOFF_REPORTS := build/signoff

# Views of the revision built in $(1), written into $(2) under its sign-off name $(3), with the ECO lists if $(4)
# is --eco. Each mode's standalone SDC must time the netlist exactly as the project constraints do.
define handoff_views
	@echo "handoff: $(3)"
	rm -rf $(2) $(1)/handoff
	mkdir -p $(2) $(1)/handoff $(1)/logs
	HANDOFF_DIR=$(2) HANDOFF_WORK=$(1)/handoff BUILD_DIR=$(1) \
	  $(LAYOUT) flow/handoff.tcl > $(1)/logs/handoff.log 2>&1 || (tail -20 $(1)/logs/handoff.log; exit 1)
	@grep "^handoff:" $(1)/logs/handoff.log | tail -2
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(2) HANDOFF_WORK=$(1)/handoff BUILD_DIR=$(1) \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(1)/logs/handoff_$$mode.log 2>&1 || { tail -20 $(1)/logs/handoff_$$mode.log; exit 1; }; \
	  BUILD_DIR=$(1) taskset -c $(PLACE_CPUS) python3 scripts/check_sdc.py $(2)/$(DESIGN).$$mode.sdc --mode $$mode \
	    --netlist $(1)/final/$(DESIGN).v --spef $(2)/$(DESIGN).spef --layout "$(LAYOUT)" --logs $(1)/logs \
	    --result $(1)/handoff/check_sdc_$$mode.json || exit 1; \
	done
	taskset -c $(PLACE_CPUS) python3 scripts/handoff.py --name $(3) --build $(1) --base-build $(BUILD) --out $(2) \
	  --work $(1)/handoff --platform $(PLATFORM_DIR) --config signoff/$(3).toml \
	  --report $(SIGNOFF_REPORTS)/$(3)/report.json --modes $(HANDOFF_MODES) $(4)
endef

handoff: $(FINAL)/final.gds $(ECO_BUILD)/final/final.gds
	$(call handoff_views,$(BUILD),$(HANDOFF_ROOT)/$(DESIGN),$(DESIGN),)
	$(call handoff_views,$(ECO_BUILD),$(HANDOFF_ROOT)/$(DESIGN)_eco,$(DESIGN)_eco,--eco)
	@echo "handoff: both revisions written to $(HANDOFF_ROOT)"

# The SDC check must refuse the final views' copy, which sources the project's files and the sign-off
# installation's own Tcl file, and a standalone copy without its setup uncertainty
HANDOFF_FAILS := $(BUILD)/handoff_fails

handoff-fails: $(FINAL)/final.gds
	@test -f $(HANDOFF_ROOT)/$(DESIGN)/$(DESIGN).spef || { echo "handoff-fails: no hand-off of $(DESIGN), run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAILS) && mkdir -p $(HANDOFF_FAILS)
	grep -v "^set_clock_uncertainty -setup" $(HANDOFF_ROOT)/$(DESIGN)/$(DESIGN).func.sdc > $(HANDOFF_FAILS)/no_setup_uncertainty.sdc || true
	@test $$(grep -c "^set_clock_uncertainty -setup" $(HANDOFF_ROOT)/$(DESIGN)/$(DESIGN).func.sdc) -gt 0 || \
	  { echo "handoff-fails: the standalone SDC has no setup uncertainty to take out"; exit 1; }
	for sdc in $(FINAL)/views/$(DESIGN).func.sdc $(HANDOFF_FAILS)/no_setup_uncertainty.sdc; do \
	  if BUILD_DIR=$(BUILD) taskset -c $(PLACE_CPUS) python3 scripts/check_sdc.py $$sdc --mode func \
	    --netlist $(FINAL)/$(DESIGN).v --spef $(HANDOFF_ROOT)/$(DESIGN)/$(DESIGN).spef --layout "$(LAYOUT)" \
	    --logs $(HANDOFF_FAILS)/$$(basename $$sdc .sdc); then \
	    echo "handoff-fails: the check passed $$sdc"; exit 1; \
	  fi; \
	done
	@echo "handoff-fails: the check refuses the sourcing SDC and the one without setup uncertainty"
