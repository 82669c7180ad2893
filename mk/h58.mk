# Release 3.0: release 2.1 laid out again in the second transmitter's
# outline, die 351.324 x 58.320 um, with 2.1's ports, edges and pin order
#
# 2.1's RTL (2.0's), synthesis options and constraints, laid out by the
# shared flow in a folder of its own with the outline option set beside 2.1's
# options. Releases 1.0 to 2.1 leave the outline option unset.

H58 := h58
H58_SOURCE_DIR := $(H58)
H58_DIR := build/$(H58)
H58_FLOW_DIR ?= $(H58_DIR)/flow
H58_DESIGN := $(H58_SOURCE_DIR)/design.json
H58_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(H58_DESIGN)"))["files"]))')
H58_CONFIG := $(H58_SOURCE_DIR)/txdsp-h58.toml
H58_SDC := $(G28_SDC)

# The core as WIDTHxHEIGHT in um: 6,426 sites by 200 rows, 2.0's core area
# rounded up to whole sites, with the die 2.16 um outside it
H58_OUTLINE := 347.004x54.000

# Seven threads, as for 2.0 and 2.1, so that the results repeat
H58_THREADS := 7
H58_SIGNOFF = signoff run $(H58_CONFIG) -j $(SIGNOFF_JOBS)
H58_PDN_HOOK ?= $(G28_SOURCE_DIR)/pdn_narrow.tcl
# 2.1's move of fan-out buffers, then every cell on an SRAM pin that lies
# behind the SRAM to its pin side (floorplan check on run h58-1)
H58_PLACE_HOOK ?= $(H58_SOURCE_DIR)/macro_front.tcl
# Timing repair to a setup margin of 30 ps after the tree (40 ps at
# placement), with the scan flops free to be sized: at 2.1's 10 ps, repair
# stopped with the equalizer's products at +10.3 ps after the tree (run
# measure-3.0)
H58_SETUP_MARGIN_PS := 30
# Hold ECO margin: 2.1's 9 ps left +6.9 ps at FF in run h58-1's final
# timing, after the ECO's own routing
H58_HOLD_MARGIN_PS ?= 11
H58_HOLD_ECO_SETTINGS ?= $(H58_SOURCE_DIR)/hold_eco.tcl
# Electrical repair after global routing to 10% under the slew limit: run
# h58-1's sign-off found two long nets at 0.329 and 0.324 ns at SS against
# 0.32 ns after extraction
H58_SLEW_MARGIN_PCT := 10
# Setup ECO on the routed database before the hold ECO: every cell of a path
# under +40 ps at SS to SLVT. On run h58-1's routed database it took setup
# from +31.4 to +45.0 ps with 77 swaps.
H58_SETUP_ECO_MARGIN_PS := 40
H58_FLOW_OPTIONS ?=
H58_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(H58_FLOW_DIR) DESIGN_JSON=$(H58_DESIGN) \
  FUNC_SDC=$(H58_SDC) SYNTH_PERIOD_PS=$(G28_SYNTH_PERIOD_PS) SYNTH_OPTIONS=$(G28_SYNTH_OPTIONS) \
  PDN_HOOK=$(H58_PDN_HOOK) PLACE_HOOK=$(H58_PLACE_HOOK) \
  HOLD_MARGIN_PS=$(H58_HOLD_MARGIN_PS) HOLD_SETUP_RESERVE_PS=$(G28_HOLD_SETUP_RESERVE_PS) \
  FLOW_SPARES=eco/polarity/spares.py SPARE_NEAR=lowpower/spare_near.txt HOLD_ECO_SETTINGS=$(H58_HOLD_ECO_SETTINGS) \
  FLOW_OUTLINE=$(H58_OUTLINE) SETUP_MARGIN_PS=$(H58_SETUP_MARGIN_PS) RESIZE_SCAN_FLOPS=1 \
  REPAIR_SLEW_MARGIN_PCT=$(H58_SLEW_MARGIN_PCT) SETUP_ECO=$(H58_SOURCE_DIR)/setup_eco.tcl \
  SETUP_ECO_MARGIN_PS=$(H58_SETUP_ECO_MARGIN_PS) $(H58_FLOW_OPTIONS)

.PHONY: h58-flow h58-place h58-cts h58-synth h58-function h58-lock h58-early h58-floorplan-check h58-placed-check

h58-synth: grade28-source
	$(H58_FLOW_MAKE) synth NUM_THREADS=$(H58_THREADS)

h58-flow: grade28-source
	$(H58_FLOW_MAKE) flow NUM_THREADS=$(H58_THREADS)

h58-place: grade28-source
	$(H58_FLOW_MAKE) place NUM_THREADS=$(H58_THREADS)

h58-cts: grade28-source
	$(H58_FLOW_MAKE) cts NUM_THREADS=$(H58_THREADS)

# Lock, design, bench, coverage and mutants of the 3.0 RTL, for CI
h58-function: grade28-source grade28-cases
	$(H58_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-h58-function

h58-lock:
	$(H58_SIGNOFF) --only lock --out build/signoff-ci-h58-lock

h58-early: h58-place
	$(H58_SIGNOFF) --early $(H58_FLOW_DIR)/7_detail.odb

h58-floorplan-check:
	FLOW_DIR=$(H58_FLOW_DIR) FLOW_OUTLINE=$(H58_OUTLINE) $(OPENROAD_PYTHON) flow/check_floorplan.py $(H58_FLOW_DIR)/final.odb

h58-placed-check: h58-place
	FLOW_DIR=$(H58_FLOW_DIR) FLOW_OUTLINE=$(H58_OUTLINE) $(OPENROAD_PYTHON) flow/check_floorplan.py $(H58_FLOW_DIR)/7_detail.odb

# Hand-off views by the shared view rules, in the 3.0 folder
H58_VIEW_MAKE = $(H58_FLOW_MAKE) VIEWS_DIR=$(H58_FLOW_DIR)/views

.PHONY: h58-split-faults h58-views h58-views-check h58-views-check-faults h58-views-update h58-checks h58-checks-faults h58-macro-clocks \
  h58-clock-gates h58-signoff h58-signoff-run h58-image h58-hold-setup h58-closure h58-edges-netlist \
  h58-gate-edges-netlist h58-own-faults h58-floorplan-faults

h58-views: h58-flow
	$(H58_VIEW_MAKE) views

h58-views-check:
	$(H58_VIEW_MAKE) views-check

h58-views-check-faults:
	$(H58_VIEW_MAKE) views-check-faults

h58-views-update:
	@mkdir -p $(H58_SOURCE_DIR)/views
	cp $(addprefix $(H58_FLOW_DIR)/views/,$(COMMITTED_VIEWS)) $(H58_SOURCE_DIR)/views/

# The project's checks on the 3.0 database, timed with the grade's constraints
H58_CHECK_ARGS = CHECK_ODB=$(H58_FLOW_DIR)/final.odb CHECK_FLOORPLAN_ODB=$(H58_FLOW_DIR)/2_floorplan.odb \
  CHECK_SPEF_DIR=build/signoff/txdsp-h58/parasitics CHECK_DIR=build/checks-$(H58) CHECK_RTL="$(H58_RTL)" FUNC_SDC=$(H58_SDC) \
  FLOW_OUTLINE=$(H58_OUTLINE)

h58-checks: grade28-source
	$(MAKE) --no-print-directory checks $(H58_CHECK_ARGS)

h58-checks-faults: grade28-source
	$(MAKE) --no-print-directory checks-faults $(H58_CHECK_ARGS) CHECK_PLACED_ODB=$(H58_FLOW_DIR)/7_detail.odb \
	  CHECK_FAULT_DIR=build/checks-faults-$(H58) FLOW_DIR=$(H58_FLOW_DIR)

# Each SRAM clock pin's driver on the 3.0 database
h58-macro-clocks: $(H58_FLOW_DIR)/reports/macro_clocks.txt

$(H58_FLOW_DIR)/reports/macro_clocks.txt: $(H58_FLOW_DIR)/final.odb lowpower/macro_clocks.py lowpower/macro_clocks.tsv
	$(OPENROAD_PYTHON) lowpower/macro_clocks.py $< lowpower/macro_clocks.tsv $@.next $(H58_FLOW_DIR)/records/macro_gates.txt
	@mv $@.next $@

# Clock-gating checks of every gate in both modes at every corner
h58-clock-gates:
	$(MAKE) --no-print-directory lowpower-clock-gates LP_REPORT_DIR=build/checks-$(H58) GATE_ODB=$(H58_FLOW_DIR)/final.odb \
	  GATE_SPEF=build/signoff/txdsp-h58/parasitics/%.spef GATE_FUNC_SDC=$(H58_SDC)

# Edge counts over the workload and the bank-1 case on the 3.0 netlist
h58-edges-netlist:
	$(MAKE) --no-print-directory grade28-edges-netlist G28_EDGES_ODB=$(H58_FLOW_DIR)/final.odb

h58-gate-edges-netlist:
	$(MAKE) --no-print-directory grade28-gate-edges-netlist G28_EDGES_ODB=$(H58_FLOW_DIR)/final.odb

# The routed picture with the SRAM clock gates marked
$(H58_FLOW_DIR)/reports/routed_gates.png: $(H58_FLOW_DIR)/reports/macro_clocks.txt eco/swapdone/image.py flow/image.py
	$(PYTHON_EXE) eco/swapdone/image.py $(H58_FLOW_DIR)/final.def $(H58_FLOW_DIR)/records $@ $(H58_FLOW_DIR)/records/macro_gates.txt

h58-image: $(H58_FLOW_DIR)/reports/routed_gates.png
	convert $< -resize 900x -colors 32 PNG8:doc/images/routed-3.0.png

# Hold cells on paths under +30 ps of setup at SS
h58-hold-setup:
	$(MAKE) --no-print-directory grade28-hold-setup G28_FLOW_DIR=$(H58_FLOW_DIR) \
	  G28_HOLD_SETUP_SPEF_DIR=build/signoff/txdsp-h58/parasitics G28_HOLD_SETUP=$(H58_FLOW_DIR)/reports/hold_setup.txt

# The 3.0 layout timed at the grade's periods and held to its own sign-off's
# figures, with the split of each group's skew
H58_CLOSURE_DIR := $(H58_DIR)/closure

h58-closure:
	$(MAKE) --no-print-directory grade28-closure G28C_DIR=$(H58_CLOSURE_DIR) G28C_ODB=$(H58_FLOW_DIR)/final.odb \
	  G28C_SPEF_DIR=build/signoff/txdsp-h58/parasitics G28C_SIGNOFF=build/signoff/txdsp-h58/report.json
	python3 h58/split.py --dir $(H58_CLOSURE_DIR) --path-limit 30 --out $(H58_CLOSURE_DIR)/split.txt

# The whole sign-off of 3.0: its database and views, the command, then the
# project's checks, the read-back of the views, the SRAM clock pins' drivers,
# the clock-gating checks, the edge counts on its netlist and the reports
H58_OWN_CHECKS := h58-floorplan-check h58-checks h58-views-check h58-macro-clocks h58-clock-gates \
  h58-edges-netlist h58-gate-edges-netlist h58-hold-setup h58-closure

h58-signoff: h58-flow
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) h58-views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory h58-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k $(H58_OWN_CHECKS) || status=1; \
	exit $$status

h58-signoff-run: grade28-source grade28-cases
	$(H58_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp-h58

# The floorplan check must miss on a 3.0 database laid out in 2.1's outline:
# 2.1's placed database judged with the 3.0 outline option
h58-floorplan-faults:
	@mkdir -p $(H58_DIR)
	@if FLOW_DIR=$(G28_FLOW_DIR) FLOW_OUTLINE=$(H58_OUTLINE) $(OPENROAD_PYTHON) flow/check_floorplan.py $(G28_FLOW_DIR)/7_detail.odb \
	  > $(H58_DIR)/floorplan_fault.log 2>&1; then \
	  cat $(H58_DIR)/floorplan_fault.log; \
	  echo "$@: the floorplan check passed 2.1's outline as 3.0's"; \
	  exit 1; \
	fi
	grep "^MISS die is" $(H58_DIR)/floorplan_fault.log
	grep "^MISS core aspect is" $(H58_DIR)/floorplan_fault.log

# The damaged-input runs of the checks and reports that 3.0 adds or runs
# on its own database
h58-own-faults:
	@status=0; \
	for target in h58-floorplan-faults h58-split-faults; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The split must miss on a leaf-wire table with a line that it cannot read
h58-split-faults:
	@rm -rf $(H58_DIR)/split-fault
	@mkdir -p $(H58_DIR)/split-fault
	cp -r $(addprefix $(H58_CLOSURE_DIR)/,$(H58M_SESSIONS)) $(H58_DIR)/split-fault/
	sed -i '2s/\t/ /2' $(H58_DIR)/split-fault/func-SS/leaf_wires.tsv
	@if python3 h58/split.py --dir $(H58_DIR)/split-fault --path-limit 30 --out $(H58_DIR)/split-fault/split.txt \
	  > $(H58_DIR)/split-fault/split.log 2>&1; then \
	  echo "$@: the split read a damaged leaf-wire table"; \
	  exit 1; \
	fi
	grep "^MISS split: .*leaf_wires.tsv:2: line not understood" $(H58_DIR)/split-fault/split.log
