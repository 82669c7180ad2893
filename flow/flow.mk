# Physical flow, synthesis to GDS

FLOW_DIR ?= build/flow
NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Options that releases 1.0 to 2.0 leave unset and the 28 GBd grade sets:
# the functional constraints, the synthesis target in ps, and the setup
# slack in ps that the hold ECO leaves to an endpoint it touches.
FUNC_SDC ?= constraints/func.sdc
SYNTH_PERIOD_PS ?=
SYNTH_OPTIONS ?=
PDN_HOOK ?=
PLACE_HOOK ?=
HOLD_MARGIN_PS ?=
HOLD_SETUP_RESERVE_PS ?=
# Release 3.0's outline: the core as WIDTHxHEIGHT in um, which the floorplan
# and its check take together; 1.0 to 2.1 leave it unset.
FLOW_OUTLINE ?=
# Release 3.0's repair and tree settings: the setup margin of timing repair
# after the tree (the placement's repair takes 10 ps more), scan flops that
# repair may size, the tree's largest sink cluster, the slew margin of the
# electrical repair after global routing, and a setup ECO script with its
# margin that the hold ECO stage runs first; 1.0 to 2.1 leave them
# unset. Each adds a line to the hash of the stages that read it. Scan
# flops are sized from detailed placement on, after the electrical repair.
SETUP_MARGIN_PS ?=
RESIZE_SCAN_FLOPS ?=
CTS_CLUSTER_DIAMETER_UM ?=
REPAIR_SLEW_MARGIN_PCT ?=
SETUP_ECO ?=
SETUP_ECO_MARGIN_PS ?=
export FLOW_DIR NUM_THREADS TOP FUNC_SDC SYNTH_PERIOD_PS SYNTH_OPTIONS PDN_HOOK PLACE_HOOK HOLD_MARGIN_PS HOLD_SETUP_RESERVE_PS \
  FLOW_OUTLINE SETUP_MARGIN_PS RESIZE_SCAN_FLOPS CTS_CLUSTER_DIAMETER_UM REPAIR_SLEW_MARGIN_PCT SETUP_ECO SETUP_ECO_MARGIN_PS
REPAIR_OPTIONS = $(strip $(if $(SETUP_MARGIN_PS),SETUP_MARGIN_PS=$(SETUP_MARGIN_PS)) $(if $(RESIZE_SCAN_FLOPS),RESIZE_SCAN_FLOPS=$(RESIZE_SCAN_FLOPS)))
RESIZE_OPTIONS = $(if $(RESIZE_SCAN_FLOPS),RESIZE_SCAN_FLOPS=$(RESIZE_SCAN_FLOPS))

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(NUM_THREADS) -exit
FLOW_PLACED_ODB := $(FLOW_DIR)/6_place.odb

.PHONY: synth floorplan place cts route gds flow flow-ci floorplan-check FORCE

# A stage that fails leaves no output behind that looks up to date.
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/7_detail.odb $(FLOW_DIR)/reports/placement.png
cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/routed.png
flow: place gds
flow-ci: $(FLOW_PLACED_ODB)

floorplan-check: $(FLOW_PLACED_ODB)
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(FLOW_PLACED_ODB)

# Each stage saves its database and reruns only when the hash of its inputs
# changes, so a run restarts from the stage that changed. The hash file is
# touched only when its content changes. A stage whose option is set adds
# a line with it (the second argument), and one left unset adds nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1)$(if $(2),; echo "$(2)"); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Runs one step with its output in a log, and shows the end of the log if it fails
define run_step
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed"; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Liberty files unpacked once, for Yosys and ABC
FLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(FLOW_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_$(corner).lib)))

LIB_DATE_AO := 211120
LIB_DATE_INVBUF := 220122
LIB_DATE_OA := 211120
LIB_DATE_SIMPLE := 211120
LIB_DATE_SEQ := 220123

$(FLOW_DIR)/lib/asap7sc7p5t_%.lib:
	@mkdir -p $(@D)
	@file=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_nldm_$(LIB_DATE_$(word 1,$(subst _, ,$*))).lib; \
	if [ -f $$file.gz ]; then zcat $$file.gz > $@; else cp $$file $@; fi

# 1. Synthesis
$(FLOW_DIR)/1_synth.sha256: FORCE
	$(call hash_inputs,$(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl,$(strip $(if $(SYNTH_PERIOD_PS),SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)) $(if $(SYNTH_OPTIONS),SYNTH_OPTIONS=$(SYNTH_OPTIONS))))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha256 | $(FLOW_LIBS)
	$(call run_step,1_synth,SYNTH_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl)
	@cp $(FLOW_DIR)/1_synth_units.tsv $(FLOW_DIR)/reports/synth_units.tsv
	@column -t -s "$$(printf '\t')" $(FLOW_DIR)/reports/synth_units.tsv

# 2. Floorplan
$(FLOW_DIR)/2_floorplan.sha256: $(FLOW_DIR)/1_synth.v FORCE
	$(call hash_inputs,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth_units.tsv flow/floorplan.py flow/kit.py,$(if $(FLOW_OUTLINE),FLOW_OUTLINE=$(FLOW_OUTLINE)))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha256
	$(call run_step,2_floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

# 3. Taps
$(FLOW_DIR)/3_taps.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/2_floorplan.odb flow/taps.tcl)

$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/3_taps.sha256
	$(call run_step,3_taps,$(OPENROAD) flow/taps.tcl)

# 4. Power grid
$(FLOW_DIR)/4_pdn.sha256: $(FLOW_DIR)/3_taps.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/3_taps.odb flow/pdn.tcl flow/load.tcl $(PDN_HOOK))

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.sha256
	$(call run_step,4_pdn,$(OPENROAD) flow/pdn.tcl)

# 5. Scan flip-flops
$(FLOW_DIR)/5_scan.sha256: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/4_pdn.odb flow/scan.py)

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.sha256
	$(call run_step,5_scan,$(OPENROAD_PYTHON) flow/scan.py swap)

# 6. Global placement, chains stitched by location, and electrical repair.
# A build that names a spare script places spare groups after the repair,
# off the chains, for detailed placement to legalize, with the extra groups
# that SPARE_NEAR lists beside named logic.
FLOW_SPARES ?=
SPARE_NEAR ?=

$(FLOW_DIR)/6_place.sha256: $(FLOW_DIR)/5_scan.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/5_scan.odb $(FUNC_SDC) flow/load.tcl flow/global_place.tcl flow/scan.py flow/repair_design.tcl $(FLOW_SPARES) $(SPARE_NEAR) $(PLACE_HOOK))

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.sha256 | $(FLOW_LIBS)
	$(call run_step,6_1_global_place,RESIZE_SCAN_FLOPS= $(OPENROAD) flow/global_place.tcl)
	$(call run_step,6_2_stitch,$(OPENROAD_PYTHON) flow/scan.py stitch)
	$(call run_step,6_3_repair_design,RESIZE_SCAN_FLOPS= $(OPENROAD) flow/repair_design.tcl)
	$(if $(FLOW_SPARES),$(call run_step,6_4_spares,SPARE_NEAR="$(SPARE_NEAR)" $(OPENROAD_PYTHON) $(FLOW_SPARES) $@ $(FLOW_DIR)/logs/2_floorplan.log $@ $(FLOW_DIR)/records))

# 7. Detailed placement and timing repair at both corners
$(FLOW_DIR)/7_detail.sha256: $(FLOW_DIR)/6_place.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/6_place.odb $(FUNC_SDC) flow/load.tcl flow/detail_place.tcl,$(REPAIR_OPTIONS))

$(FLOW_DIR)/7_detail.odb: $(FLOW_DIR)/7_detail.sha256 | $(FLOW_LIBS)
	$(call run_step,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW_DIR)/reports/placement.png: $(FLOW_DIR)/7_detail.odb flow/image.py
	$(call run_step,7_image,$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/7_detail.def $@)

# 8. Clock trees and repair at both corners
$(FLOW_DIR)/8_cts.sha256: $(FLOW_DIR)/7_detail.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/7_detail.odb $(FUNC_SDC) flow/load.tcl flow/report.tcl flow/cts.tcl,$(strip $(REPAIR_OPTIONS) $(if $(CTS_CLUSTER_DIAMETER_UM),CTS_CLUSTER_DIAMETER_UM=$(CTS_CLUSTER_DIAMETER_UM))))

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.sha256 | $(FLOW_LIBS)
	$(call run_step,8_cts,$(OPENROAD) flow/cts.tcl)

# 9. Global route
$(FLOW_DIR)/9_grt.sha256: $(FLOW_DIR)/8_cts.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/8_cts.odb $(FUNC_SDC) flow/load.tcl flow/report.tcl flow/global_route.tcl,$(strip $(REPAIR_OPTIONS) $(if $(REPAIR_SLEW_MARGIN_PCT),REPAIR_SLEW_MARGIN_PCT=$(REPAIR_SLEW_MARGIN_PCT))))

$(FLOW_DIR)/9_grt.odb: $(FLOW_DIR)/9_grt.sha256 | $(FLOW_LIBS)
	$(call run_step,9_grt,$(OPENROAD) flow/global_route.tcl)

# 10. Detailed route
$(FLOW_DIR)/10_drt.sha256: $(FLOW_DIR)/9_grt.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/9_grt.odb flow/load.tcl flow/detail_route.tcl,$(RESIZE_OPTIONS))

$(FLOW_DIR)/10_drt.odb: $(FLOW_DIR)/10_drt.sha256 | $(FLOW_LIBS)
	$(call run_step,10_drt,$(OPENROAD) flow/detail_route.tcl)
	@grep "Number of violations" $(FLOW_DIR)/logs/10_drt.log | tail -n 1

# 10b. Hold ECO on the routed database, with the settings file that a build
# may name
HOLD_ECO_SETTINGS ?=

$(FLOW_DIR)/10_eco.sha256: $(FLOW_DIR)/10_drt.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/10_drt.odb $(FUNC_SDC) flow/load.tcl flow/eco_extract.tcl flow/eco_hold.tcl $(HOLD_ECO_SETTINGS) $(SETUP_ECO),$(strip $(if $(SETUP_ECO_MARGIN_PS),SETUP_ECO_MARGIN_PS=$(SETUP_ECO_MARGIN_PS)) $(if $(HOLD_MARGIN_PS),HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)) $(if $(HOLD_SETUP_RESERVE_PS),HOLD_SETUP_RESERVE_PS=$(HOLD_SETUP_RESERVE_PS)) $(RESIZE_OPTIONS)))

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.sha256 | $(FLOW_LIBS)
	$(call run_step,10_eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run_step,10_eco,$(if $(HOLD_ECO_SETTINGS),HOLD_ECO_SETTINGS=$(HOLD_ECO_SETTINGS) )$(OPENROAD) flow/eco_hold.tcl)
	@grep -E "delay cells inserted|Number of violations" $(FLOW_DIR)/logs/10_eco.log | tail -n 2

# 11. Filler cells, extraction and the final timing
$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/10_eco.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/10_eco.odb $(FUNC_SDC) flow/load.tcl flow/report.tcl flow/fill.tcl,$(RESIZE_OPTIONS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha256 | $(FLOW_LIBS)
	$(call run_step,11_fill,$(OPENROAD) flow/fill.tcl)

# 12. GDS and a picture of the routed block
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(call run_step,12_gds,$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@)

# Routing on M4 to M7, macros and the die
$(FLOW_DIR)/reports/routed.png: $(FLOW_DIR)/final.odb flow/image.py
	$(call run_step,12_image,$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/final.def $@ 40,50,60,70,100,235)

# Hand-off views: abstract, timing models, netlist, parasitics and constraints
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
export VIEWS_DIR

# The typical corner is timed for the views only.
VIEW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(FLOW_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_TT.lib))

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _chains.txt $(VIEW_MODES:%=_%.sdc)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_min.lib \
      $(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_derates.tsv $(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_resets.tsv \
      $(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_propagated.sdc))

.PHONY: views views-update views-check views-check-faults views-check-abstract views-check-netlist

views: $(VIEW_FILES)

# Each kind of view reruns when the hash of the routed database or of its
# scripts changes.
$(VIEWS_DIR)/abstract.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/final.odb flow/views.tcl)

$(VIEWS_DIR)/scan.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/final.odb flow/views_scan.py $(USED_SPARES))

$(VIEWS_DIR)/timing.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/final.odb flow/views.tcl flow/load.tcl $(FUNC_SDC) constraints/shift.sdc)

# The GDS that sign-off judged
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.sha256
	$(call run_step,views_abstract,VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt &: $(VIEWS_DIR)/scan.sha256
	$(call run_step,views_scan,$(OPENROAD_PYTHON) flow/views_scan.py $(FLOW_DIR)/final.odb $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt)

$(VIEWS_DIR)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# One session for each step of a corner. A session with two corners gave the
# fast model the slow clock-to-output, and constraints once read can't be
# taken back for the next mode. Each model step also lists the derate that
# it added to every input check and the bound that it gave every reset arc.
$(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func_%.lib $(VIEWS_DIR)/$(TOP)_shift_%.lib \
$(VIEWS_DIR)/$(TOP)_func_%_min.lib $(VIEWS_DIR)/$(TOP)_shift_%_min.lib \
$(VIEWS_DIR)/$(TOP)_func_%_derates.tsv $(VIEWS_DIR)/$(TOP)_shift_%_derates.tsv \
$(VIEWS_DIR)/$(TOP)_func_%_resets.tsv $(VIEWS_DIR)/$(TOP)_shift_%_resets.tsv \
$(VIEWS_DIR)/$(TOP)_func_%_propagated.sdc $(VIEWS_DIR)/$(TOP)_shift_%_propagated.sdc: \
    $(VIEWS_DIR)/timing.sha256 | $(FLOW_LIBS) $(VIEW_LIBS)
	$(call run_step,views_$*_parasitics,VIEW_STEP=parasitics VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	$(call run_step,views_$*_func_model,VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	$(call run_step,views_$*_shift_model,VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	$(call run_step,views_$*_func_constraints,VIEW_STEP=constraints VIEW_MODE=func VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	$(call run_step,views_$*_shift_constraints,VIEW_STEP=constraints VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# The abstract and the functional models are committed under views/.
COMMITTED_VIEWS := $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_func_%.lib) $(VIEW_CORNERS:%=$(TOP)_func_%_min.lib)

views-update: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# Read-back of the views: the abstract and the netlist against the routed
# database, and each model's port timing against flat timing of the same
# corner and mode
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode)_$(corner)))
VIEW_CHECKS := abstract netlist $(VIEW_MODELS:%=model_%)
STA := sta -no_init -exit

# Every read-back runs even when an earlier one misses, and the last line
# counts them. VIEW_MAKE_FLAGS reaches the inner makes, which -o does not:
# the ECO's view rules pass their -o through it.
views-check:
	@passed=0; missed=0; \
	for name in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory $(VIEW_MAKE_FLAGS) views-check-$$name; \
	  then passed=$$((passed + 1)); \
	  else missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "views-check: $$passed passed, $$missed missed"; \
	test $$missed -eq 0

views-check-abstract: $(VIEWS_DIR)/$(TOP).lef
	$(OPENROAD_PYTHON) scripts/check_abstract.py $< $(FLOW_DIR)/final.odb

views-check-netlist: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt | $(FLOW_LIBS)
	$(OPENROAD_PYTHON) scripts/check_netlist.py $^ $(FLOW_DIR)/final.odb $(FLOW_DIR)/lib

# Flat timing and the model's timing of a mode and corner (stem func_SS)
$(VIEWS_CHECK_DIR)/flat_%_nominal.tsv: $(VIEWS_DIR)/$(TOP)_%.lib | $(FLOW_LIBS) $(VIEW_LIBS)
	$(call run_step,views_check_flat_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  PORT_TIMING=$(VIEWS_CHECK_DIR)/flat_$* $(OPENROAD) scripts/port_timing.tcl)

$(VIEWS_CHECK_DIR)/model_%_nominal.tsv: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%_min.lib
	$(call run_step,views_check_model_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  PORT_TIMING=$(VIEWS_CHECK_DIR)/model_$* PORT_TIMING_MODEL=$< PORT_TIMING_MODEL_MIN=$(VIEWS_DIR)/$(TOP)_$*_min.lib \
	  $(STA) scripts/port_timing.tcl)

# The timing tables stay when a comparison misses, for reading.
.SECONDARY: $(VIEW_MODELS:%=$(VIEWS_CHECK_DIR)/flat_%_nominal.tsv) $(VIEW_MODELS:%=$(VIEWS_CHECK_DIR)/model_%_nominal.tsv)

views-check-model_%: $(VIEWS_CHECK_DIR)/flat_%_nominal.tsv $(VIEWS_CHECK_DIR)/model_%_nominal.tsv
	python3 scripts/compare_port_timing.py $(VIEWS_CHECK_DIR)/flat_$* $(VIEWS_CHECK_DIR)/model_$* model_$*

# Each read-back on a damaged copy of its view, where it must miss: a setup
# arc 5 ps longer, the setup arcs of the model or the hold arcs of its early
# twin without their derates, clock-to-output derated in the model as well
# as by the reader, the arcs of one reset 5 ps shorter, a pin moved by 1 um
# and two flops of a chain swapped
VIEWS_FAULT_DIR := $(VIEWS_CHECK_DIR)/faults

define expect_view_miss
	@if $(1) > $(VIEWS_FAULT_DIR)/$(2).log 2>&1; then \
	  cat $(VIEWS_FAULT_DIR)/$(2).log; \
	  echo "views-check-faults: $(2) passed on a damaged view"; \
	  exit 1; \
	fi; \
	grep "^MISS" $(VIEWS_FAULT_DIR)/$(2).log
endef

# The func_SS pair with one damaged file, whose misses must include a line
# of the kind given (side, slack or arrival, and timing)
FAULT_MODEL := $(VIEWS_DIR)/$(TOP)_func_SS.lib
FAULT_MODEL_MIN := $(VIEWS_DIR)/$(TOP)_func_SS_min.lib

define expect_model_miss
	VIEW_MODE=func VIEW_CORNER=SS PORT_TIMING=$(VIEWS_FAULT_DIR)/model_$(1) PORT_TIMING_MODEL=$(2) PORT_TIMING_MODEL_MIN=$(3) \
	  $(STA) scripts/port_timing.tcl > $(VIEWS_FAULT_DIR)/model_$(1).log 2>&1
	$(call expect_view_miss,python3 scripts/compare_port_timing.py $(VIEWS_CHECK_DIR)/flat_func_SS $(VIEWS_FAULT_DIR)/model_$(1) model_func_SS,$(1))
	@grep -E -m 1 "$(4)" $(VIEWS_FAULT_DIR)/$(1).log || { echo "views-check-faults: $(1) missed on no $(4) line"; exit 1; }
endef

views-check-faults: $(VIEWS_CHECK_DIR)/flat_func_SS_nominal.tsv $(FAULT_MODEL) $(FAULT_MODEL_MIN) $(VIEWS_DIR)/$(TOP)_func_SS_derates.tsv \
    $(VIEWS_DIR)/$(TOP)_func_SS_resets.tsv $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt | $(FLOW_LIBS)
	@mkdir -p $(VIEWS_FAULT_DIR)
	python3 scripts/damage_view.py model $(FAULT_MODEL) $(VIEWS_FAULT_DIR)/$(TOP)_func_SS.lib
	$(call expect_model_miss,model,$(VIEWS_FAULT_DIR)/$(TOP)_func_SS.lib,$(FAULT_MODEL_MIN),max .*: slack .* \(derated\)$$)
	python3 scripts/damage_view.py nominal-setup $(FAULT_MODEL) $(VIEWS_FAULT_DIR)/$(TOP)_func_SS_nominal_setup.lib \
	  $(VIEWS_DIR)/$(TOP)_func_SS_derates.tsv
	$(call expect_model_miss,nominal_setup,$(VIEWS_FAULT_DIR)/$(TOP)_func_SS_nominal_setup.lib,$(FAULT_MODEL_MIN),max .*: slack .* \(derated\)$$)
	python3 scripts/damage_view.py nominal-hold $(FAULT_MODEL_MIN) $(VIEWS_FAULT_DIR)/$(TOP)_func_SS_nominal_hold_min.lib \
	  $(VIEWS_DIR)/$(TOP)_func_SS_derates.tsv
	$(call expect_model_miss,nominal_hold,$(FAULT_MODEL),$(VIEWS_FAULT_DIR)/$(TOP)_func_SS_nominal_hold_min.lib,min .*: slack .* \(derated\)$$)
	python3 scripts/damage_view.py derated-output $(FAULT_MODEL) $(VIEWS_FAULT_DIR)/$(TOP)_func_SS_derated_output.lib
	$(call expect_model_miss,derated_output,$(VIEWS_FAULT_DIR)/$(TOP)_func_SS_derated_output.lib,$(FAULT_MODEL_MIN),max .*: arrival .* \(nominal\)$$)
	python3 scripts/damage_view.py reset $(FAULT_MODEL) $(VIEWS_FAULT_DIR)/$(TOP)_func_SS_reset.lib $(VIEWS_DIR)/$(TOP)_func_SS_resets.tsv
	$(call expect_model_miss,reset,$(VIEWS_FAULT_DIR)/$(TOP)_func_SS_reset.lib,$(FAULT_MODEL_MIN),max -->-: slack .* \(derated\)$$)
	python3 scripts/damage_view.py abstract $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FAULT_DIR)/$(TOP).lef
	$(call expect_view_miss,$(OPENROAD_PYTHON) scripts/check_abstract.py $(VIEWS_FAULT_DIR)/$(TOP).lef $(FLOW_DIR)/final.odb,abstract)
	python3 scripts/damage_view.py chains $(VIEWS_DIR)/$(TOP)_chains.txt $(VIEWS_FAULT_DIR)/$(TOP)_chains.txt
	$(call expect_view_miss,$(OPENROAD_PYTHON) scripts/check_netlist.py $(VIEWS_DIR)/$(TOP).v $(VIEWS_FAULT_DIR)/$(TOP)_chains.txt \
	  $(FLOW_DIR)/final.odb $(FLOW_DIR)/lib,netlist)
	@echo "views-check-faults: every read-back missed on its damaged view"
