# Release 1.2: swap-done flag as a metal-only ECO on the 1.1 database
#
# The 1.0 and 1.1 files stay as they are. The 1.2 patches apply on top of
# the 1.1 patched copy, the result is synthesized with the 1.0 synthesis
# script, and the ECO stages rewire spare cells in a copy of the 1.1 final
# database without adding, removing, moving or resizing a cell.

SD := swapdone
SD_SOURCE_DIR := eco/$(SD)
SD_DIR := build/eco/$(SD)
SD_SRC := $(SD_DIR)/src
SD_PATCHES := $(wildcard $(SD_SOURCE_DIR)/*.patch)
SD_RTL = $(patsubst %,$(SD_SRC)/%,$(DESIGN_FILES))
SD_CONFIG := $(SD_SOURCE_DIR)/txdsp.toml
SD_SIGNOFF = signoff run $(SD_CONFIG) -j $(SIGNOFF_JOBS)
SD_BASE_DIR := $(ECO_DIR)
SD_OPENROAD := ECO_DIR=$(SD_DIR) BASE_DIR=$(SD_BASE_DIR) FLOW_DIR=$(SD_DIR) $(OPENROAD)
SD_OPENROAD_PYTHON := ECO_DIR=$(SD_DIR) BASE_DIR=$(SD_BASE_DIR) $(OPENROAD_PYTHON)

.PHONY: swapdone-source swapdone-synth swapdone-flow swapdone-views swapdone-views-update swapdone-views-check \
  swapdone-views-check-faults swapdone-checks swapdone-checks-faults swapdone-floorplan-check \
  swapdone-signoff swapdone-signoff-run swapdone-function swapdone-image swapdone-masks swapdone-nets \
  swapdone-used-spares

# Runs one ECO step with its output in a log, and shows the end of the log if it fails
define swapdone_step
	@mkdir -p $(SD_DIR)/logs $(SD_DIR)/reports
	@echo "swapdone: $(1)"
	@start=$$(date +%s); \
	$(2) > $(SD_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(SD_DIR)/logs/$(1).log; echo "swapdone: $(1) failed"; exit 1; }; \
	echo "swapdone: $(1) took $$(( $$(date +%s) - start )) s"
endef

# The 1.1 patched copy with the 1.2 patches on top. The copy reruns when the
# hash of the 1.1 copy or of the 1.2 patches changes.
swapdone-source: $(SD_SRC)/patched.sha256

$(SD_SRC)/sources.sha256: $(ECO_SRC)/patched.sha256 FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/patched.sha256 $(SD_PATCHES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(SD_SRC)/patched.sha256: $(SD_SRC)/sources.sha256
	@rm -rf $(SD_SRC)/rtl $(SD_SRC)/tb $(SD_SRC)/model $(SD_SRC)/tests
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(SD_SRC)/
	@for patch in $(SD_PATCHES); do \
	  echo "swapdone: $$patch"; \
	  patch -d $(SD_SRC) -p1 --batch --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp $< $@

# Design, bench, coverage and mutants of the patched RTL, for CI
swapdone-function: swapdone-source
	$(SD_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-swapdone-function

# The stages are left out of the makes that the view rules start with the
# ECO's folder as FLOW_DIR.
ifneq ($(FLOW_DIR),$(SD_DIR))

# 1. The patched RTL, synthesized with the 1.0 synthesis script
swapdone-synth: $(SD_DIR)/synth/1_synth.v

$(SD_DIR)/synth/1_synth.sha256: $(SD_SRC)/patched.sha256 FORCE
	$(call hash_inputs,$(SD_RTL) flow/synth.tcl)

$(SD_DIR)/synth/1_synth.v: $(SD_DIR)/synth/1_synth.sha256 | $(FLOW_LIBS)
	@mkdir -p $(@D)
	@ln -sfn ../../../flow/lib $(@D)/lib
	$(call swapdone_step,1_synth,FLOW_DIR=$(SD_DIR)/synth SYNTH_FILES="$(SD_RTL)" yosys -c flow/synth.tcl)

endif

ifneq ($(FLOW_DIR),$(SD_DIR))

# 2. The logic over the 1.1 database's nets, as a plan of spare functions
$(SD_DIR)/1_plan.sha256: $(ECO_DIR)/final.odb $(SD_DIR)/synth/1_synth.v FORCE
	$(call hash_inputs,$(ECO_DIR)/final.odb $(SD_DIR)/synth/1_synth.v $(SD_SOURCE_DIR)/netlist.py)

$(SD_DIR)/records/plan.json: $(SD_DIR)/1_plan.sha256 | $(FLOW_LIBS)
	$(call swapdone_step,1_plan,$(SD_OPENROAD_PYTHON) $(SD_SOURCE_DIR)/netlist.py $(ECO_DIR)/final.odb \
	  $(SD_DIR)/synth/1_synth.v $(FLOW_DIR)/lib $(SD_DIR)/records)
	@grep -E "^(changed endpoints|spare functions)" $(SD_DIR)/logs/1_plan.log

# 3. The plan wired onto the nearest free spares
$(SD_DIR)/2_spares.sha256: $(SD_DIR)/records/plan.json FORCE
	$(call hash_inputs,$(ECO_DIR)/final.odb $(SD_DIR)/records/plan.json $(SD_SOURCE_DIR)/spares.py)

$(SD_DIR)/2_spares.odb: $(SD_DIR)/2_spares.sha256
	$(call swapdone_step,2_spares,$(SD_OPENROAD_PYTHON) $(SD_SOURCE_DIR)/spares.py $(ECO_DIR)/final.odb \
	  $(SD_DIR)/records/plan.json $@ $(SD_DIR)/records)
	@grep -E "^(spares used|groups emptied|nets touched)" $(SD_DIR)/logs/2_spares.log

# 4. ECO route of the rewired nets, its parasitics in a session of their
# own, and the whole block's timing on them
$(SD_DIR)/3_route.sha256: $(SD_DIR)/2_spares.odb FORCE
	$(call hash_inputs,$(SD_DIR)/2_spares.odb flow/load.tcl $(SD_SOURCE_DIR)/route.tcl)

$(SD_DIR)/3_route.odb: $(SD_DIR)/3_route.sha256 | $(SD_DIR)/lib
	$(call swapdone_step,3_route,$(SD_OPENROAD) $(SD_SOURCE_DIR)/route.tcl)
	@grep "Number of violations" $(SD_DIR)/logs/3_route.log | tail -n 1

$(SD_DIR)/3_extract.sha256: $(SD_DIR)/3_route.odb FORCE
	$(call hash_inputs,$(SD_DIR)/3_route.odb $(ECO_SOURCE_DIR)/extract.tcl)

$(SD_DIR)/3_route.spef: $(SD_DIR)/3_extract.sha256 | $(SD_DIR)/lib
	$(call swapdone_step,3_extract,ECO_STAGE=3_route $(SD_OPENROAD) $(ECO_SOURCE_DIR)/extract.tcl)

$(SD_DIR)/reports/timing_route.txt: $(SD_DIR)/3_route.spef $(SD_SOURCE_DIR)/timing.tcl
	$(call swapdone_step,3_timing,TIMING_ODB=$(SD_DIR)/3_route.odb TIMING_SPEF=$(SD_DIR)/3_route.spef \
	  TIMING_LABEL=route $(SD_OPENROAD) $(SD_SOURCE_DIR)/timing.tcl)

# The same on the 1.1 final database, for the swap loop before the ECO
$(SD_DIR)/reports/timing_base.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(SD_DIR)/records/plan.json \
    $(SD_SOURCE_DIR)/timing.tcl | $(SD_DIR)/lib
	$(call swapdone_step,0_timing,TIMING_ODB=$(ECO_DIR)/final.odb TIMING_SPEF=$(ECO_DIR)/final.spef \
	  TIMING_LABEL=base $(SD_OPENROAD) $(SD_SOURCE_DIR)/timing.tcl)

# 5. The final database, GDS, picture and the masks that changed
$(SD_DIR)/final.sha256: $(SD_DIR)/3_route.odb FORCE
	$(call hash_inputs,$(SD_DIR)/3_route.odb constraints/func.sdc flow/load.tcl flow/report.tcl $(SD_SOURCE_DIR)/final.tcl)

$(SD_DIR)/final.odb: $(SD_DIR)/final.sha256 | $(SD_DIR)/lib
	$(call swapdone_step,5_final,$(SD_OPENROAD) $(SD_SOURCE_DIR)/final.tcl)

$(SD_DIR)/final.gds: $(SD_DIR)/final.odb flow/gds.py
	$(call swapdone_step,6_gds,$(PYTHON_EXE) flow/gds.py $(SD_DIR)/final.def $@)

$(SD_DIR)/reports/routed.png: $(SD_DIR)/final.odb $(SD_SOURCE_DIR)/image.py flow/image.py
	$(call swapdone_step,6_image,$(PYTHON_EXE) $(SD_SOURCE_DIR)/image.py $(SD_DIR)/final.def $(SD_DIR)/records $@)

swapdone-flow: $(SD_DIR)/final.gds $(SD_DIR)/reports/routed.png $(SD_DIR)/reports/timing_route.txt \
  $(SD_DIR)/reports/timing_base.txt

endif

$(SD_DIR)/lib: | $(FLOW_LIBS)
	@mkdir -p $(SD_DIR)
	ln -sfn ../../flow/lib $@

swapdone-image: $(SD_DIR)/reports/routed.png
	convert $< -resize 900x -colors 32 PNG8:doc/images/routed-1.2.png

# The project's own comparison of the 1.1 and 1.2 GDS, layer by layer
swapdone-masks: $(SD_DIR)/reports/masks.txt

$(SD_DIR)/reports/masks.txt: $(ECO_DIR)/final.gds $(SD_DIR)/final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(ECO_DIR)/final.gds $(SD_DIR)/final.gds > $@.next
	@mv $@.next $@
	@tail -n 1 $@

# The nets whose wiring differs between the 1.1 and 1.2 DEF, split into the
# nets that the route stage remade and the others
swapdone-nets: $(SD_DIR)/reports/nets.txt

$(SD_DIR)/reports/nets.txt: $(ECO_DIR)/final.odb $(SD_DIR)/final.odb scripts/compare_def_nets.py
	python3 scripts/compare_def_nets.py $(ECO_DIR)/final.def $(SD_DIR)/final.def $(SD_DIR)/records/eco_nets.txt > $@.next
	@mv $@.next $@
	@tail -n 1 $@

# The used spares, as the checks and views read them: generated from the
# spare stage's record by this target and committed
swapdone-used-spares: $(SD_DIR)/2_spares.odb
	@{ echo "# Spare cells used by release 1.2, generated by make swapdone-used-spares from the spare stage's record"; \
	  tail -n +2 $(SD_DIR)/records/used_spares.txt | sed -E 's/^(\S+) (\S+) (\S+) "([^"]*)".*/\1 \2 \3 \4 of the swap-done flag/'; \
	} > $(SD_SOURCE_DIR)/used_spares.txt

# Hand-off views of the 1.2 database, built by the 1.0 view rules in the
# ECO's folder, with -o so that the view rules don't remake the database
SD_VIEWS_DIR := $(SD_DIR)/views
SD_USED_SPARES := $(SD_SOURCE_DIR)/used_spares.txt
SD_VIEW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SD_DIR) VIEWS_DIR=$(SD_VIEWS_DIR) USED_SPARES=$(SD_USED_SPARES) \
  VIEW_MAKE_FLAGS="-o $(SD_DIR)/final.odb" -o $(SD_DIR)/final.odb

swapdone-views: $(SD_DIR)/final.gds
	$(SD_VIEW_MAKE) views

swapdone-views-check:
	$(SD_VIEW_MAKE) views-check

swapdone-views-check-faults:
	$(SD_VIEW_MAKE) views-check-faults

swapdone-views-update:
	@mkdir -p $(SD_SOURCE_DIR)/views
	cp $(addprefix $(SD_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(SD_SOURCE_DIR)/views/

# The project's own checks on the 1.2 database and the patched RTL
SD_CHECK_ARGS = CHECK_ODB=$(SD_DIR)/final.odb CHECK_SPEF_DIR=build/signoff/txdsp-$(SD)/parasitics \
  CHECK_DIR=build/checks-$(SD) CHECK_RTL="$(SD_RTL)" USED_SPARES=$(SD_USED_SPARES)

swapdone-checks: swapdone-source
	$(MAKE) --no-print-directory checks $(SD_CHECK_ARGS)

swapdone-checks-faults: swapdone-source
	$(MAKE) --no-print-directory checks-faults $(SD_CHECK_ARGS) CHECK_PLACED_ODB=$(SD_DIR)/final.odb \
	  CHECK_FAULT_DIR=build/checks-faults-$(SD)

swapdone-floorplan-check:
	USED_SPARES=$(SD_USED_SPARES) $(OPENROAD_PYTHON) flow/check_floorplan.py $(SD_DIR)/final.odb

# The ECO's whole sign-off: its database and views, the command, the
# project's checks and the read-back of the views
swapdone-signoff: swapdone-flow swapdone-masks swapdone-nets
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) swapdone-views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory swapdone-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k swapdone-floorplan-check swapdone-checks swapdone-views-check || status=1; \
	exit $$status

swapdone-signoff-run: swapdone-source
	$(SD_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp-$(SD)
