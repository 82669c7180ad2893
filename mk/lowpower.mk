# Release 2.0: the 1.2 function implemented again, RTL to GDS, with each
# idle SRAM port's clock gated
#
# The 1.2 patched copy with the 2.0 patch on top is synthesized and laid out
# by the 1.0 flow in a folder of its own. The 1.0 to 1.2 sources, databases
# and views are left as they are.

LP := lowpower
LP_SOURCE_DIR := $(LP)
LP_DIR := build/$(LP)
LP_SRC := $(LP_DIR)/src
LP_BASE_SRC := build/eco/swapdone/src
LP_FLOW_DIR := $(LP_DIR)/flow
LP_PATCHES := $(wildcard $(LP_SOURCE_DIR)/*.patch)
LP_DESIGN := $(LP_SOURCE_DIR)/design.json
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_CONFIG := $(LP_SOURCE_DIR)/txdsp.toml

# The flow's results repeat only at a fixed thread count. Seven leave room
# for the 1.0 flow at eight beside it in the release run.
LOWPOWER_THREADS := 7
LP_SIGNOFF = signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS)
LP_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW_DIR) DESIGN_JSON=$(LP_DESIGN) \
  FLOW_SPARES=eco/polarity/spares.py SPARE_NEAR=$(LP_SOURCE_DIR)/spare_near.txt HOLD_ECO_SETTINGS=$(LP_SOURCE_DIR)/hold_eco.tcl

.PHONY: lowpower-source lowpower-flow lowpower-place lowpower-early lowpower-floorplan-check lowpower-placed-check lowpower-views \
  lowpower-views-update lowpower-views-check lowpower-views-check-faults lowpower-checks lowpower-checks-faults \
  lowpower-signoff lowpower-signoff-run lowpower-function lowpower-image \
  lowpower-macro-clocks lowpower-gate-budget lowpower-own-faults

# The 1.2 patched copy's RTL with the 2.0 patch on top. The bench, model and
# cases stay 1.2's, read from the 1.2 copy.
lowpower-source: $(LP_SRC)/patched.sha256

$(LP_SRC)/sources.sha256: $(LP_BASE_SRC)/patched.sha256 FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_BASE_SRC)/patched.sha256 $(LP_PATCHES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(LP_SRC)/patched.sha256: $(LP_SRC)/sources.sha256
	@rm -rf $(LP_SRC)/rtl
	@cp -r $(LP_BASE_SRC)/rtl $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  echo "lowpower: $$patch"; \
	  patch -d $(LP_SRC) -p1 --batch --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp $< $@

# Design, bench, coverage and mutants of the 2.0 RTL, for CI
lowpower-function: lowpower-source
	$(LP_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-lowpower-function

# The flow, stage by stage as for 1.0
lowpower-flow: lowpower-source
	$(LP_FLOW_MAKE) flow NUM_THREADS=$(LOWPOWER_THREADS)

# CI's flow ends at detailed placement, whose database the early run and
# the floorplan check read.
lowpower-place: lowpower-source
	$(LP_FLOW_MAKE) place NUM_THREADS=$(LOWPOWER_THREADS)

lowpower-early: lowpower-place
	$(LP_SIGNOFF) --early $(LP_FLOW_DIR)/7_detail.odb

# The floorplan check reads the synthesized units of its FLOW_DIR.
lowpower-floorplan-check:
	FLOW_DIR=$(LP_FLOW_DIR) $(OPENROAD_PYTHON) flow/check_floorplan.py $(LP_FLOW_DIR)/final.odb

lowpower-placed-check: lowpower-place
	FLOW_DIR=$(LP_FLOW_DIR) $(OPENROAD_PYTHON) flow/check_floorplan.py $(LP_FLOW_DIR)/7_detail.odb

# Hand-off views, built by the 1.0 view rules in the 2.0 folder
LP_VIEW_MAKE = $(LP_FLOW_MAKE) VIEWS_DIR=$(LP_FLOW_DIR)/views

lowpower-views: lowpower-flow
	$(LP_VIEW_MAKE) views

lowpower-views-check:
	$(LP_VIEW_MAKE) views-check

lowpower-views-check-faults:
	$(LP_VIEW_MAKE) views-check-faults

lowpower-views-update:
	@mkdir -p $(LP_SOURCE_DIR)/views
	cp $(addprefix $(LP_FLOW_DIR)/views/,$(COMMITTED_VIEWS)) $(LP_SOURCE_DIR)/views/

# The project's own checks on the 2.0 database and RTL
LP_CHECK_ARGS = CHECK_ODB=$(LP_FLOW_DIR)/final.odb CHECK_FLOORPLAN_ODB=$(LP_FLOW_DIR)/2_floorplan.odb \
  CHECK_SPEF_DIR=build/signoff/txdsp-$(LP)/parasitics CHECK_DIR=build/checks-$(LP) CHECK_RTL="$(LP_RTL)"

lowpower-checks: lowpower-source
	$(MAKE) --no-print-directory checks $(LP_CHECK_ARGS)

lowpower-checks-faults: lowpower-source
	$(MAKE) --no-print-directory checks-faults $(LP_CHECK_ARGS) CHECK_PLACED_ODB=$(LP_FLOW_DIR)/7_detail.odb \
	  CHECK_FAULT_DIR=build/checks-faults-$(LP) FLOW_DIR=$(LP_FLOW_DIR)

# The whole sign-off of 2.0: its database and views, the command, the
# project's checks, the read-back of the views, the SRAM clock pins' drivers,
# the edge counts on the RTL and the final netlist, and the gate and setup
# reports
LP_OWN_CHECKS := lowpower-floorplan-check lowpower-checks lowpower-views-check lowpower-macro-clocks \
  edges-rtl gate-edges-rtl edges-netlist gate-edges-netlist lowpower-reports

lowpower-signoff: lowpower-flow
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) lowpower-views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory lowpower-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k $(LP_OWN_CHECKS) || status=1; \
	exit $$status

# The damaged-input runs of the checks that 2.0 adds
# One after another: under make -j two of them remade the shared source
# stamps of the 1.1 copy at once and failed (run release-2.0).
lowpower-own-faults:
	@status=0; \
	for target in edges-faults edges-faults-test-enable gate-edges-faults lowpower-reports-faults; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

lowpower-signoff-run: lowpower-source
	$(LP_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp-$(LP)

# Each SRAM clock pin's driver on the final database: gated pins on their own
# gate, the others on a register-tree leaf, with each gate's distance to its pin
lowpower-macro-clocks: $(LP_FLOW_DIR)/reports/macro_clocks.txt

$(LP_FLOW_DIR)/reports/macro_clocks.txt: $(LP_FLOW_DIR)/final.odb $(LP_SOURCE_DIR)/macro_clocks.py $(LP_SOURCE_DIR)/macro_clocks.tsv
	$(OPENROAD_PYTHON) $(LP_SOURCE_DIR)/macro_clocks.py $< $(LP_SOURCE_DIR)/macro_clocks.tsv $@.next $(LP_FLOW_DIR)/records/macro_gates.txt
	@mv $@.next $@

# The routed picture with the SRAM clock gates marked
$(LP_FLOW_DIR)/reports/routed_gates.png: $(LP_FLOW_DIR)/reports/macro_clocks.txt eco/swapdone/image.py flow/image.py
	$(PYTHON_EXE) eco/swapdone/image.py $(LP_FLOW_DIR)/final.def $(LP_FLOW_DIR)/records $@ $(LP_FLOW_DIR)/records/macro_gates.txt

lowpower-image: $(LP_FLOW_DIR)/reports/routed_gates.png
	convert $< -resize 900x -colors 32 PNG8:doc/images/routed-2.0.png

# The SRAM clock gate timed into its pin from the kit's Liberty
lowpower-gate-budget:
	sta -no_init -exit $(LP_SOURCE_DIR)/gate_budget.tcl
