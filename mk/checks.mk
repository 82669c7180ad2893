# The project's own sign-off checks, beside the sign-off command's

CHECK_ODB ?= build/flow/final.odb
CHECK_FLOORPLAN_ODB ?= build/flow/2_floorplan.odb
CHECK_SPEF_DIR ?= build/signoff/txdsp/parasitics
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_PLACED_ODB ?= $(FLOW_PLACED_ODB)

# Spares that a metal-only ECO used, one per line with its reason. They count
# as logic in every check and view, and a used spare flop is the only
# non-scan functional flop allowed. Left empty for releases without one.
USED_SPARES ?=
export USED_SPARES
CHECKS := scan_shift xprop clock_skew utilization hold_cells slvt_share routing_layers
CHECK_OPENROAD := openroad -no_init -threads 4 -exit
CHECK_PYTHON := openroad -python -no_init -threads 4 -exit
export CHECK_ODB CHECK_SPEF_DIR

.PHONY: checks checks-faults $(addprefix check-,$(CHECKS))

# Every check runs even when an earlier one misses, and the last line
# counts them.
checks:
	@passed=0; missed=0; \
	for name in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$name; \
	  then passed=$$((passed + 1)); \
	  else missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$missed missed"; \
	test $$missed -eq 0

# Runs a check's commands with their output in a log and shows its verdict
# line. A check without a PASS line, or with a failing command, misses.
define check
	@mkdir -p $(CHECK_DIR)/$(1)
	@timeout $(CHECK_TIMEOUT) sh -c '$(2)' > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if ! grep -E "^(PASS|MISS) $(1):" $(CHECK_DIR)/$(1).log; then \
	  tail -n 20 $(CHECK_DIR)/$(1).log; \
	  echo "MISS $(1), no verdict (exit $$status), see $(CHECK_DIR)/$(1).log"; \
	  exit 1; \
	fi; \
	test $$status -eq 0 && grep -q "^PASS $(1):" $(CHECK_DIR)/$(1).log
endef

SCAN_DIR = $(CHECK_DIR)/scan_shift

check-scan_shift:
	$(call check,scan_shift,\
	  $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_ODB) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.args && \
	  python3 scripts/cell_models.py $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v && \
	  iverilog -g2012 -s scan_shift_tb -o $(SCAN_DIR)/shift.vvp \
	    scripts/scan_shift_tb.sv $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v macros/*.sv && \
	  vvp -n $(SCAN_DIR)/shift.vvp $$(cat $(SCAN_DIR)/chains.args))

check-xprop:
	$(call check,xprop,\
	  python3 scripts/cell_models.py $(CHECK_DIR)/xprop/cells.v $(CHECK_RTL) && \
	  iverilog -g2012 -s xprop_tb -o $(CHECK_DIR)/xprop/xprop.vvp \
	    scripts/xprop_tb.sv $(CHECK_RTL) macros/*.sv $(CHECK_DIR)/xprop/cells.v && \
	  vvp -n $(CHECK_DIR)/xprop/xprop.vvp)

check-clock_skew:
	$(call check,clock_skew,$(CHECK_OPENROAD) scripts/clock_skew.tcl)

check-utilization:
	$(call check,utilization,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_FLOORPLAN_ODB) $(CHECK_ODB))

check-hold_cells:
	$(call check,hold_cells,\
	  CHECK_REPORT=$(CHECK_DIR)/hold_cells/by_clock_pair.txt $(CHECK_OPENROAD) scripts/hold_cells.tcl)

check-slvt_share:
	$(call check,slvt_share,$(CHECK_PYTHON) scripts/slvt_share.py $(CHECK_ODB))

check-routing_layers:
	$(call check,routing_layers,$(CHECK_PYTHON) scripts/routing_layers.py $(CHECK_ODB))

# Each check on a damaged copy of its input, where it must miss: a flop
# whose scan enable is tied low, apb_pslverr without its reset, six delay
# cells ahead of one clock pin, a tenth of the floorplan's cells removed,
# flops named as hold cells, every cell swapped to SLVT, a wire on M1, and a
# die one row taller than the frozen outline. The [[fault]] entries of
# signoff/txdsp.toml plant the same damage in place, in a copy of the project.
CHECK_FAULT_DIR ?= $(CHECK_DIR)/faults
FAULT_DIR = $(CHECK_FAULT_DIR)

# The reset fault damages the copy of regs.sv that CHECK_RTL names, which is
# an ECO's patched copy on an ECO database. The damaged copy goes to standard
# output because patch refuses an output path through the build/ link, and
# --forward keeps patch from reversing the fault on a copy that already
# lacks the reset, which it would do silently in batch mode.
CHECK_REGS = $(filter %/regs.sv,$(CHECK_RTL))

define make_fault
	$(CHECK_PYTHON) scripts/check_faults.py $(1) $(2) $(FAULT_DIR)/$(1).odb > $(FAULT_DIR)/$(1).log 2>&1
endef

# A check that passes on its fault, or fails without its own MISS line, fails this target.
define expect_miss
	@if $(MAKE) --no-print-directory check-$(1) CHECK_DIR=$(FAULT_DIR) $(2); then \
	  echo "checks-faults: $(1) passed on a damaged input"; \
	  exit 1; \
	fi; \
	grep -q "^MISS $(1):" $(FAULT_DIR)/$(1).log
endef

checks-faults:
	@mkdir -p $(FAULT_DIR)
	$(call make_fault,scan_enable,$(CHECK_ODB))
	$(call expect_miss,scan_shift,CHECK_ODB=$(FAULT_DIR)/scan_enable.odb)
	@if [ $(words $(CHECK_REGS)) -ne 1 ] || [ ! -f "$(CHECK_REGS)" ]; then \
	  echo "checks-faults: CHECK_RTL names $(words $(CHECK_REGS)) regs.sv files ($(CHECK_REGS)), not one that exists"; \
	  exit 1; \
	fi
	patch --batch --forward --silent -r - -o - $(CHECK_REGS) tests/faults/pslverr_reset.patch > $(FAULT_DIR)/regs.sv
	@if cmp -s $(CHECK_REGS) $(FAULT_DIR)/regs.sv; then \
	  echo "checks-faults: $(FAULT_DIR)/regs.sv is not damaged"; \
	  exit 1; \
	fi
	$(call expect_miss,xprop,CHECK_RTL="$(patsubst $(CHECK_REGS),$(FAULT_DIR)/regs.sv,$(CHECK_RTL))")
	$(call make_fault,clock_delay,$(CHECK_ODB))
	$(call expect_miss,clock_skew,CHECK_ODB=$(FAULT_DIR)/clock_delay.odb)
	$(call make_fault,small_netlist,$(CHECK_FLOORPLAN_ODB))
	$(call expect_miss,utilization,CHECK_FLOORPLAN_ODB=$(FAULT_DIR)/small_netlist.odb)
	$(call make_fault,hold_area,$(CHECK_ODB))
	$(call expect_miss,hold_cells,CHECK_ODB=$(FAULT_DIR)/hold_area.odb)
	$(call make_fault,slvt,$(CHECK_ODB))
	$(call expect_miss,slvt_share,CHECK_ODB=$(FAULT_DIR)/slvt.odb)
	$(call make_fault,m1_wire,$(CHECK_ODB))
	$(call expect_miss,routing_layers,CHECK_ODB=$(FAULT_DIR)/m1_wire.odb)
	$(CHECK_PYTHON) tests/faults/grown_die.py $(CHECK_PLACED_ODB) $(FAULT_DIR)/grown_die.odb > $(FAULT_DIR)/grown_die.log 2>&1
	@if $(MAKE) --no-print-directory floorplan-check FLOW_PLACED_ODB=$(FAULT_DIR)/grown_die.odb NUM_THREADS=4 \
	  > $(FAULT_DIR)/floorplan.log 2>&1; then \
	  echo "checks-faults: floorplan-check passed on a damaged input"; \
	  exit 1; \
	fi; \
	grep "^MISS die is" $(FAULT_DIR)/floorplan.log
	@echo "checks-faults: every check missed on its damaged input"

# Tests of the project's own scripts for the ECO releases: spare cells
# against the scan view and the checks, the GDS layer comparison and the DEF
# net comparison. The first two read the routed 1.0 and 1.1 databases.
.PHONY: script-tests
script-tests:
	@failed=0; \
	tests/spares/run.sh build/script-tests/spares || failed=1; \
	tests/gds/run.sh build/script-tests/gds || failed=1; \
	tests/defnets/run.sh || failed=1; \
	exit $$failed
