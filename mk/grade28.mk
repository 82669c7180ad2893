# Release 2.1: the 28 GBd speed grade of release 2.0, clk_dsp at 857 ps and
# clk_half at 1,714 ps, laid out again in 2.0's outline with 2.0's pins
#
# The 2.0 RTL, with the grade's own patches on top where it has any, is
# synthesized and laid out by the shared flow in a folder of its own, with
# the flow's options for the functional constraints, the synthesis target
# and the hold ECO's setup reserve set. Releases 1.0 to 2.0 leave those
# options unset and are left as they are.

G28 := grade28
G28_SOURCE_DIR := $(G28)
G28_DIR := build/$(G28)
G28_SRC := $(G28_DIR)/src
G28_BASE_SRC := build/lowpower/src
G28_FLOW_DIR ?= $(G28_DIR)/flow
G28_PATCHES := $(sort $(wildcard $(G28_SOURCE_DIR)/*.patch))
G28_DESIGN := $(G28_SOURCE_DIR)/design.json
G28_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G28_DESIGN)"))["files"]))')
G28_CONFIG := $(G28_SOURCE_DIR)/txdsp-28g.toml
G28_SDC := constraints/func_28g.sdc

# Seven threads, as for 2.0, so that the results repeat and the 1.0 flow
# fits beside it in the release run.
GRADE28_THREADS := 7
G28_SIGNOFF = signoff run $(G28_CONFIG) -j $(SIGNOFF_JOBS)
G28_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G28_FLOW_DIR) DESIGN_JSON=$(G28_DESIGN) \
  FUNC_SDC=$(G28_SDC) SYNTH_PERIOD_PS=$(G28_SYNTH_PERIOD_PS) SYNTH_OPTIONS=$(G28_SYNTH_OPTIONS) \
  PDN_HOOK=$(G28_SOURCE_DIR)/pdn_narrow.tcl PLACE_HOOK=$(G28_SOURCE_DIR)/macro_buffers.tcl \
  HOLD_MARGIN_PS=$(G28_HOLD_MARGIN_PS) HOLD_SETUP_RESERVE_PS=$(G28_HOLD_SETUP_RESERVE_PS) \
  FLOW_SPARES=eco/polarity/spares.py SPARE_NEAR=lowpower/spare_near.txt HOLD_ECO_SETTINGS=$(G28_SOURCE_DIR)/hold_eco.tcl

G28_SYNTH_PERIOD_PS := 857

# Booth-encoded multiplies: the equalizer's products had 24 cell stages
G28_SYNTH_OPTIONS := -booth
# Hold ECO: 2.0's margin of 8.0 ps left 7.998 ps at FF in run grade28-2, and
# the multiply endpoints keep 30 ps of setup
G28_HOLD_MARGIN_PS := 9
G28_HOLD_SETUP_RESERVE_PS := 30

.PHONY: grade28-source grade28-flow grade28-place grade28-synth

# The 2.0 copy's RTL with the grade's patches on top, in patch-name order
grade28-source: $(G28_SRC)/patched.sha256

$(G28_SRC)/sources.sha256: build/lowpower/src/patched.sha256 FORCE
	@mkdir -p $(@D)
	@sha256sum build/lowpower/src/patched.sha256 $(G28_PATCHES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(G28_SRC)/patched.sha256: $(G28_SRC)/sources.sha256
	@rm -rf $(G28_SRC)/rtl
	@cp -r build/lowpower/src/rtl $(G28_SRC)/
	@for patch in $(G28_PATCHES); do \
	  echo "grade28: $$patch"; \
	  patch -d $(G28_SRC) -p1 --batch --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp $< $@

grade28-synth: grade28-source
	$(G28_FLOW_MAKE) synth NUM_THREADS=$(GRADE28_THREADS)

grade28-flow: grade28-source
	$(G28_FLOW_MAKE) flow NUM_THREADS=$(GRADE28_THREADS)

grade28-place: grade28-source
	$(G28_FLOW_MAKE) place NUM_THREADS=$(GRADE28_THREADS)

.PHONY: grade28-function grade28-lock grade28-early grade28-floorplan-check grade28-placed-check grade28-views \
  grade28-views-check grade28-views-check-faults grade28-views-update grade28-checks grade28-checks-faults \
  grade28-macro-clocks grade28-clock-gates grade28-signoff grade28-signoff-run grade28-image grade28-hold-setup \
  grade28-own-faults grade28-hold-setup-faults

# Lock, design, bench, coverage and mutants of the 2.1 RTL, for CI
grade28-function: grade28-source grade28-cases
	$(G28_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-grade28-function

grade28-lock:
	$(G28_SIGNOFF) --only lock --out build/signoff-ci-grade28-lock

grade28-early: grade28-place
	$(G28_SIGNOFF) --early $(G28_FLOW_DIR)/7_detail.odb

grade28-floorplan-check:
	FLOW_DIR=$(G28_FLOW_DIR) $(OPENROAD_PYTHON) flow/check_floorplan.py $(G28_FLOW_DIR)/final.odb

grade28-placed-check: grade28-place
	FLOW_DIR=$(G28_FLOW_DIR) $(OPENROAD_PYTHON) flow/check_floorplan.py $(G28_FLOW_DIR)/7_detail.odb

# Hand-off views by the shared view rules, in the 2.1 folder
G28_VIEW_MAKE = $(G28_FLOW_MAKE) VIEWS_DIR=$(G28_FLOW_DIR)/views

grade28-views: grade28-flow
	$(G28_VIEW_MAKE) views

grade28-views-check:
	$(G28_VIEW_MAKE) views-check

grade28-views-check-faults:
	$(G28_VIEW_MAKE) views-check-faults

grade28-views-update:
	@mkdir -p $(G28_SOURCE_DIR)/views
	cp $(addprefix $(G28_FLOW_DIR)/views/,$(COMMITTED_VIEWS)) $(G28_SOURCE_DIR)/views/

# The project's checks on the 2.1 database, timed with the grade's constraints
G28_CHECK_ARGS = CHECK_ODB=$(G28_FLOW_DIR)/final.odb CHECK_FLOORPLAN_ODB=$(G28_FLOW_DIR)/2_floorplan.odb \
  CHECK_SPEF_DIR=build/signoff/txdsp-28g/parasitics CHECK_DIR=build/checks-$(G28) CHECK_RTL="$(G28_RTL)" FUNC_SDC=$(G28_SDC)

grade28-checks: grade28-source
	$(MAKE) --no-print-directory checks $(G28_CHECK_ARGS)

grade28-checks-faults: grade28-source
	$(MAKE) --no-print-directory checks-faults $(G28_CHECK_ARGS) CHECK_PLACED_ODB=$(G28_FLOW_DIR)/7_detail.odb \
	  CHECK_FAULT_DIR=build/checks-faults-$(G28) FLOW_DIR=$(G28_FLOW_DIR)

# Each SRAM clock pin's driver on the 2.1 database
grade28-macro-clocks: $(G28_FLOW_DIR)/reports/macro_clocks.txt

$(G28_FLOW_DIR)/reports/macro_clocks.txt: $(G28_FLOW_DIR)/final.odb lowpower/macro_clocks.py lowpower/macro_clocks.tsv
	$(OPENROAD_PYTHON) lowpower/macro_clocks.py $< lowpower/macro_clocks.tsv $@.next $(G28_FLOW_DIR)/records/macro_gates.txt
	@mv $@.next $@

# Clock-gating checks of every gate in both modes at every corner
grade28-clock-gates:
	$(MAKE) --no-print-directory lowpower-clock-gates LP_REPORT_DIR=build/checks-$(G28) GATE_ODB=$(G28_FLOW_DIR)/final.odb \
	  GATE_SPEF=build/signoff/txdsp-28g/parasitics/%.spef GATE_FUNC_SDC=$(G28_SDC)

# The routed picture with the SRAM clock gates marked
$(G28_FLOW_DIR)/reports/routed_gates.png: $(G28_FLOW_DIR)/reports/macro_clocks.txt eco/swapdone/image.py flow/image.py
	$(PYTHON_EXE) eco/swapdone/image.py $(G28_FLOW_DIR)/final.def $(G28_FLOW_DIR)/records $@ $(G28_FLOW_DIR)/records/macro_gates.txt

grade28-image: $(G28_FLOW_DIR)/reports/routed_gates.png
	convert $< -resize 900x -colors 32 PNG8:doc/images/routed-2.1.png

# The whole sign-off of 2.1: its database and views, the command, then the
# project's checks, the read-back of the views, the SRAM clock pins' drivers,
# the clock-gating checks and the edge counts
G28_OWN_CHECKS := grade28-floorplan-check grade28-checks grade28-views-check grade28-macro-clocks grade28-clock-gates \
  grade28-edges-rtl grade28-gate-edges-rtl grade28-edges-netlist grade28-gate-edges-netlist grade28-saturation \
  grade28-hold-setup grade28-closure

grade28-signoff: grade28-flow
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) grade28-views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory grade28-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k $(G28_OWN_CHECKS) || status=1; \
	exit $$status

grade28-signoff-run: grade28-source grade28-cases
	$(G28_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp-28g

# Hold cells on paths under +30 ps of setup at SS, each with the hold path
# that it delays
G28_HOLD_SETUP = $(G28_FLOW_DIR)/reports/hold_setup.txt

grade28-hold-setup:
	@mkdir -p $(G28_FLOW_DIR)/reports
	HOLD_SETUP_ODB=$(G28_FLOW_DIR)/final.odb HOLD_SETUP_SPEF_DIR=$(G28_HOLD_SETUP_SPEF_DIR) HOLD_SETUP_REPORT=$(G28_HOLD_SETUP) \
	  FUNC_SDC=$(G28_SDC) FLOW_DIR=$(G28_FLOW_DIR) NUM_THREADS=4 openroad -no_init -threads 4 -exit grade28/hold_setup.tcl

G28_HOLD_SETUP_SPEF_DIR ?= build/signoff/txdsp-28g/parasitics

# The damaged-input runs of the checks and reports that 2.1 adds, one after
# another, since they share fault copies of the sources
grade28-own-faults:
	@status=0; \
	for target in grade28-edges-faults grade28-edges-faults-released grade28-gate-edges-faults grade28-saturation-faults \
	    grade28-hold-setup-faults grade28-closure-faults; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The report must fail when a corner's parasitics are missing.
grade28-hold-setup-faults:
	@if $(MAKE) --no-print-directory grade28-hold-setup G28_HOLD_SETUP_SPEF_DIR=$(G28_DIR)/no_such_folder \
	  G28_HOLD_SETUP=$(G28_DIR)/hold_setup_fault.txt > $(G28_DIR)/hold_setup_fault.log 2>&1; then \
	  echo "$@: the report ran without parasitics"; \
	  exit 1; \
	fi
	@grep "^MISS hold_setup:" $(G28_DIR)/hold_setup_fault.log
