# Release 1.1: tributary polarity as a functional ECO on the 1.0 database
#
# The 1.0 sources, scripts and database stay as they are. The RTL and bench
# change is a set of patches applied to a copy, the patched RTL is
# synthesized with the 1.0 synthesis script, and the ECO stages edit a copy
# of the routed and filled 1.0 database.

ECO := polarity
ECO_SOURCE_DIR := eco/$(ECO)
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard $(ECO_SOURCE_DIR)/*.patch)
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(DESIGN_FILES))
ECO_CONFIG := $(ECO_SOURCE_DIR)/txdsp.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)
ECO_OPENROAD := ECO_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_DIR) $(OPENROAD)
ECO_OPENROAD_PYTHON := ECO_DIR=$(ECO_DIR) $(OPENROAD_PYTHON)
export ECO_DIR

.PHONY: eco-source eco-synth eco-flow eco-views eco-views-update eco-views-check eco-checks eco-floorplan-check \
  eco-signoff eco-signoff-run eco-function eco-image

# Runs one ECO step with its output in a log, and shows the end of the log if it fails
define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(ECO_DIR)/logs/$(1).log; echo "eco: $(1) failed"; exit 1; }; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# The 1.0 sources copied and patched. The copy reruns when the hash of the
# sources or of the patches changes.
eco-source: $(ECO_SRC)/patched.sha256

$(ECO_SRC)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@find rtl tb model tests/cases -type f | LC_ALL=C sort | xargs sha256sum $(ECO_PATCHES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/sources.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp $< $@

# The ECO stages read the 1.0 build's Liberty files.
$(ECO_DIR)/lib: | $(FLOW_LIBS)
	@mkdir -p $(ECO_DIR)
	ln -sfn ../../flow/lib $@

# The stages are left out of the makes that the view rules below start with
# the ECO's folder as FLOW_DIR.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# 1. The patched RTL, synthesized with the 1.0 synthesis script
eco-synth: $(ECO_DIR)/synth/1_synth.v

$(ECO_DIR)/synth/1_synth.sha256: $(ECO_SRC)/patched.sha256 FORCE
	$(call hash_inputs,$(ECO_RTL) flow/synth.tcl)

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/synth/1_synth.sha256 | $(FLOW_LIBS)
	@mkdir -p $(@D)
	@ln -sfn ../../../flow/lib $(@D)/lib
	$(call eco_step,1_synth,FLOW_DIR=$(ECO_DIR)/synth SYNTH_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl)

# 2. The changed registers' logic in a copy of the 1.0 database
$(ECO_DIR)/1_netlist.sha256: $(FLOW_DIR)/final.odb $(ECO_DIR)/synth/1_synth.v FORCE
	$(call hash_inputs,$(FLOW_DIR)/final.odb $(FLOW_DIR)/1_synth.v $(ECO_DIR)/synth/1_synth.v $(ECO_SOURCE_DIR)/netlist.py)

$(ECO_DIR)/1_netlist.odb: $(ECO_DIR)/1_netlist.sha256 | $(FLOW_LIBS)
	$(call eco_step,1_netlist,$(ECO_OPENROAD_PYTHON) $(ECO_SOURCE_DIR)/netlist.py $(FLOW_DIR)/final.odb \
	  $(FLOW_DIR)/1_synth.v $(ECO_DIR)/synth/1_synth.v $(FLOW_DIR)/lib $@ $(ECO_DIR)/records)
	@grep -E "^(changed endpoints|difference terms|cells added)" $(ECO_DIR)/logs/1_netlist.log

# 3. Spare cells
$(ECO_DIR)/2_spares.sha256: $(ECO_DIR)/1_netlist.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/1_netlist.odb $(FLOW_DIR)/logs/2_floorplan.log $(ECO_SOURCE_DIR)/spares.py)

$(ECO_DIR)/2_spares.odb: $(ECO_DIR)/2_spares.sha256
	$(call eco_step,2_spares,$(ECO_OPENROAD_PYTHON) $(ECO_SOURCE_DIR)/spares.py $(ECO_DIR)/1_netlist.odb \
	  $(FLOW_DIR)/logs/2_floorplan.log $@ $(ECO_DIR)/records)
	@grep -E "^spare" $(ECO_DIR)/logs/2_spares.log

# 4. New cells legalized beside their logic, every 1.0 cell locked
$(ECO_DIR)/3_place.sha256: $(ECO_DIR)/2_spares.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/2_spares.odb $(ECO_SOURCE_DIR)/place.py)

$(ECO_DIR)/3_place.odb: $(ECO_DIR)/3_place.sha256
	$(call eco_step,3_place,$(ECO_OPENROAD_PYTHON) $(ECO_SOURCE_DIR)/place.py $(ECO_DIR)/2_spares.odb $@ $(ECO_DIR)/records)
	@grep -E "^(fill taken out|new cells placed)" $(ECO_DIR)/logs/3_place.log

# 5. ECO route of the touched nets, and its parasitics
$(ECO_DIR)/4_route.sha256: $(ECO_DIR)/3_place.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/3_place.odb flow/load.tcl $(ECO_SOURCE_DIR)/route.tcl)

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/4_route.sha256 | $(ECO_DIR)/lib
	$(call eco_step,4_route,$(ECO_OPENROAD) $(ECO_SOURCE_DIR)/route.tcl)
	@grep "Number of violations" $(ECO_DIR)/logs/4_route.log | tail -n 1

$(ECO_DIR)/4_route.spef: $(ECO_DIR)/4_route.odb $(ECO_SOURCE_DIR)/extract.tcl
	$(call eco_step,4_extract,ECO_STAGE=4_route $(ECO_OPENROAD) $(ECO_SOURCE_DIR)/extract.tcl)

# 6. Hold and setup repair of the whole block
$(ECO_DIR)/5_repair.sha256: $(ECO_DIR)/4_route.odb $(ECO_DIR)/4_route.spef FORCE
	$(call hash_inputs,$(ECO_DIR)/4_route.odb $(ECO_DIR)/4_route.spef constraints/func.sdc flow/load.tcl $(ECO_SOURCE_DIR)/repair.tcl)

$(ECO_DIR)/5_repair.odb: $(ECO_DIR)/5_repair.sha256 | $(ECO_DIR)/lib
	$(call eco_step,5_repair,$(ECO_OPENROAD) $(ECO_SOURCE_DIR)/repair.tcl)
	@grep -E "delay cells inserted|Number of violations" $(ECO_DIR)/logs/5_repair.log | tail -n 2

# 7. Fill, the final database and its timing
$(ECO_DIR)/final.sha256: $(ECO_DIR)/5_repair.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/5_repair.odb constraints/func.sdc flow/load.tcl flow/report.tcl $(ECO_SOURCE_DIR)/fill.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha256 | $(ECO_DIR)/lib
	$(call eco_step,6_fill,$(ECO_OPENROAD) $(ECO_SOURCE_DIR)/fill.tcl)

# 8. GDS and a picture with the ECO and spare cells marked
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(call eco_step,7_gds,$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@)

$(ECO_DIR)/reports/routed.png: $(ECO_DIR)/final.odb $(ECO_SOURCE_DIR)/image.py flow/image.py
	$(call eco_step,7_image,$(PYTHON_EXE) $(ECO_SOURCE_DIR)/image.py $(ECO_DIR)/final.def $(ECO_DIR)/records $@)

eco-flow: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/routed.png

endif

eco-image: $(ECO_DIR)/reports/routed.png
	convert $< -resize 900x -colors 32 PNG8:doc/images/routed-1.1.png

# Hand-off views of the ECO database, built by the 1.0 view rules in the
# ECO's folder. The database is made by the stages above, so -o keeps the
# view rules from remaking it through the 1.0 flow's stages.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  VIEW_MAKE_FLAGS="-o $(ECO_DIR)/final.odb" -o $(ECO_DIR)/final.odb

eco-views: $(ECO_DIR)/final.gds
	$(ECO_VIEW_MAKE) views

eco-views-check:
	$(ECO_VIEW_MAKE) views-check

eco-views-check-faults:
	$(ECO_VIEW_MAKE) views-check-faults

# The ECO's committed abstract and functional models, apart from the 1.0 views
eco-views-update:
	@mkdir -p $(ECO_SOURCE_DIR)/views
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_SOURCE_DIR)/views/

# The project's own checks on the ECO database and the patched RTL
ECO_CHECK_ARGS = CHECK_ODB=$(ECO_DIR)/final.odb CHECK_SPEF_DIR=build/signoff/txdsp-polarity/parasitics \
  CHECK_DIR=build/checks-$(ECO) CHECK_RTL="$(ECO_RTL)"

eco-checks: eco-source
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-floorplan-check:
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(ECO_DIR)/final.odb

# The project's own checks on damaged copies of the ECO database and of its
# patched RTL, where each must miss
.PHONY: eco-checks-faults
eco-checks-faults: eco-source
	$(MAKE) --no-print-directory checks-faults $(ECO_CHECK_ARGS) CHECK_PLACED_ODB=$(ECO_DIR)/final.odb \
	  CHECK_FAULT_DIR=build/checks-faults-$(ECO)

# The ECO's whole sign-off: its database and views, the command, the
# project's checks and the read-back of the views
eco-signoff: eco-flow
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) eco-views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k eco-floorplan-check eco-checks eco-views-check || status=1; \
	exit $$status

eco-signoff-run: eco-source
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp-$(ECO)

# Design, bench, coverage and mutants of the patched RTL, for CI
eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco-function
