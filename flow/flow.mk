# Physical flow, synthesis to GDS

FLOW_DIR ?= build/flow
NUM_THREADS ?= 8
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
export FLOW_DIR NUM_THREADS TOP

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
# touched only when its content changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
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
	$(call hash_inputs,design.json $(DESIGN_FILES) flow/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha256 | $(FLOW_LIBS)
	$(call run_step,1_synth,SYNTH_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl)
	@cp $(FLOW_DIR)/1_synth_units.tsv $(FLOW_DIR)/reports/synth_units.tsv
	@column -t -s "$$(printf '\t')" $(FLOW_DIR)/reports/synth_units.tsv

# 2. Floorplan
$(FLOW_DIR)/2_floorplan.sha256: $(FLOW_DIR)/1_synth.v FORCE
	$(call hash_inputs,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth_units.tsv flow/floorplan.py flow/kit.py)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha256
	$(call run_step,2_floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

# 3. Taps
$(FLOW_DIR)/3_taps.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/2_floorplan.odb flow/taps.tcl)

$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/3_taps.sha256
	$(call run_step,3_taps,$(OPENROAD) flow/taps.tcl)

# 4. Power grid
$(FLOW_DIR)/4_pdn.sha256: $(FLOW_DIR)/3_taps.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/3_taps.odb flow/pdn.tcl flow/load.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.sha256
	$(call run_step,4_pdn,$(OPENROAD) flow/pdn.tcl)

# 5. Scan flip-flops
$(FLOW_DIR)/5_scan.sha256: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/4_pdn.odb flow/scan.py)

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.sha256
	$(call run_step,5_scan,$(OPENROAD_PYTHON) flow/scan.py swap)

# 6. Global placement, chains stitched by location, and electrical repair
$(FLOW_DIR)/6_place.sha256: $(FLOW_DIR)/5_scan.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/5_scan.odb constraints/func.sdc flow/load.tcl flow/global_place.tcl flow/scan.py flow/repair_design.tcl)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.sha256 | $(FLOW_LIBS)
	$(call run_step,6_1_global_place,$(OPENROAD) flow/global_place.tcl)
	$(call run_step,6_2_stitch,$(OPENROAD_PYTHON) flow/scan.py stitch)
	$(call run_step,6_3_repair_design,$(OPENROAD) flow/repair_design.tcl)

# 7. Detailed placement and timing repair at both corners
$(FLOW_DIR)/7_detail.sha256: $(FLOW_DIR)/6_place.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/6_place.odb constraints/func.sdc flow/load.tcl flow/detail_place.tcl)

$(FLOW_DIR)/7_detail.odb: $(FLOW_DIR)/7_detail.sha256 | $(FLOW_LIBS)
	$(call run_step,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW_DIR)/reports/placement.png: $(FLOW_DIR)/7_detail.odb flow/image.py
	$(call run_step,7_image,$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/7_detail.def $@)

# 8. Clock trees and repair at both corners
$(FLOW_DIR)/8_cts.sha256: $(FLOW_DIR)/7_detail.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/7_detail.odb constraints/func.sdc flow/load.tcl flow/report.tcl flow/cts.tcl)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.sha256 | $(FLOW_LIBS)
	$(call run_step,8_cts,$(OPENROAD) flow/cts.tcl)

# 9. Global route
$(FLOW_DIR)/9_grt.sha256: $(FLOW_DIR)/8_cts.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/8_cts.odb constraints/func.sdc flow/load.tcl flow/report.tcl flow/global_route.tcl)

$(FLOW_DIR)/9_grt.odb: $(FLOW_DIR)/9_grt.sha256 | $(FLOW_LIBS)
	$(call run_step,9_grt,$(OPENROAD) flow/global_route.tcl)

# 10. Detailed route
$(FLOW_DIR)/10_drt.sha256: $(FLOW_DIR)/9_grt.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/9_grt.odb flow/load.tcl flow/detail_route.tcl)

$(FLOW_DIR)/10_drt.odb: $(FLOW_DIR)/10_drt.sha256 | $(FLOW_LIBS)
	$(call run_step,10_drt,$(OPENROAD) flow/detail_route.tcl)
	@grep "Number of violations" $(FLOW_DIR)/logs/10_drt.log | tail -n 1

# 10b. Hold ECO on the routed database
$(FLOW_DIR)/10_eco.sha256: $(FLOW_DIR)/10_drt.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/10_drt.odb constraints/func.sdc flow/load.tcl flow/eco_extract.tcl flow/eco_hold.tcl)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.sha256 | $(FLOW_LIBS)
	$(call run_step,10_eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run_step,10_eco,$(OPENROAD) flow/eco_hold.tcl)
	@grep -E "delay cells inserted|Number of violations" $(FLOW_DIR)/logs/10_eco.log | tail -n 2

# 11. Filler cells, extraction and the final timing
$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/10_eco.odb FORCE
	$(call hash_inputs,$(FLOW_DIR)/10_eco.odb constraints/func.sdc flow/load.tcl flow/report.tcl flow/fill.tcl)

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

.PHONY: views
views: $(VIEWS_DIR)/slow.done $(VIEWS_DIR)/fast.done

$(VIEWS_DIR)/%.done: $(FLOW_DIR)/final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc | $(FLOW_LIBS)
	$(call run_step,views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	@touch $@
