# Edge count at the SRAM clock pins and at the clock-gate cells, on RTL and
# on a final netlist, and the 1.2 measurement that release 2.0 is judged against
#
# An RTL source folder is one that a patched.sha256 rule makes
# (build/lowpower/src, build/eco/swapdone/src or a fault's copy). A
# database given as ODB must exist, since no rule here makes it.

EDGES_DIR := build/lowpower/edges
EDGES_TABLE := lowpower/macro_clocks.tsv
EDGES_MACROS := fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
EDGES_MODELS := lowpower/edges/macro_port_counter.sv lowpower/edges/macro_reference_counter.sv \
  $(patsubst %,lowpower/edges/%.sv,$(EDGES_MACROS)) lowpower/edges/clock_gate_counter.sv
EDGES_MODEL_INPUTS := $(EDGES_MODELS) $(patsubst %,macros/%.sv,$(EDGES_MACROS)) lowpower/edges/check.py \
  lowpower/edges/gates.py scripts/cell_models.py
EDGES_BENCH_SRC := build/eco/swapdone/src
EDGES_PLUSARGS := +verilator+seed+1 +test=workload +cases=$(EDGES_BENCH_SRC)/tests/cases +period_ns=0.96
EDGES_TIMEOUT := 900

# One simulation thread, so that every run orders its events alike
EDGES_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
  --x-initial unique --x-assign unique --top-module txdsp_tb -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

EDGES_SOURCE ?= build/lowpower/src
EDGES_NAME ?= $(notdir $(patsubst %/src,%,$(EDGES_SOURCE)))
EDGES_RTL_DIR = $(EDGES_DIR)/rtl-$(EDGES_NAME)

ODB ?= build/lowpower/flow/final.odb
EDGES_ODB_DIR = $(patsubst %/,%,$(dir $(ODB)))
EDGES_NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EDGES_ODB_DIR))))-$(notdir $(EDGES_ODB_DIR))
EDGES_NETLIST_DIR = $(EDGES_DIR)/netlist-$(EDGES_NETLIST_NAME)

.PHONY: edges-rtl edges-netlist edges-faults edges-faults-test-enable lowpower-measure
.PHONY: gate-edges-rtl gate-edges-netlist gate-edges-faults

# Builds the bench in folder $(1) over the design files $(2), with the
# counting models in place of macros/ and a counter bound into each clock-gate
# cell, and runs the workload
define edges_simulate
	@mkdir -p $(1)
	python3 lowpower/edges/check.py models macros lowpower/edges $(EDGES_MACROS)
	python3 scripts/cell_models.py $(1)/cells.v $(2)
	python3 lowpower/edges/gates.py binds $(1)/cells.v $(1)/gate_binds.sv
	@echo "edges: building the bench in $(1)"
	@$(EDGES_VERILATOR) --Mdir $(1)/obj $(EDGES_MODELS) $(1)/cells.v $(1)/gate_binds.sv $(2) \
	  $(EDGES_BENCH_SRC)/tb/txdsp_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; echo "edges: the bench did not build"; exit 1; }
	timeout $(EDGES_TIMEOUT) $(1)/obj/bench $(EDGES_PLUSARGS) > $(1)/run.log.next 2>&1 \
	  || { tail -n 30 $(1)/run.log.next; echo "edges: the workload did not finish"; exit 1; }
	@mv $(1)/run.log.next $(1)/run.log
endef

# RTL
edges-rtl: $(EDGES_RTL_DIR)/run.log $(EDGES_TABLE) lowpower/edges/check.py
	python3 lowpower/edges/check.py $(EDGES_TABLE) $<

# The RTL files are prerequisites too, so that a fault planted in the
# patched copy reruns the workload.
$(EDGES_RTL_DIR)/run.log: $(EDGES_SOURCE)/patched.sha256 $(wildcard $(EDGES_SOURCE)/rtl/*.sv) \
    $(EDGES_BENCH_SRC)/patched.sha256 $(EDGES_MODEL_INPUTS)
	$(call edges_simulate,$(EDGES_RTL_DIR),$$(ls $(EDGES_SOURCE)/rtl/*_pkg.sv) $$(ls $(EDGES_SOURCE)/rtl/*.sv | grep -v _pkg.sv))

# Netlist of a final database, as write_verilog gives it
edges-netlist: $(EDGES_NETLIST_DIR)/run.log $(EDGES_TABLE) lowpower/edges/check.py
	python3 lowpower/edges/check.py $(EDGES_TABLE) $<

$(EDGES_NETLIST_DIR)/netlist.v: $(ODB) lowpower/edges/netlist.tcl
	@mkdir -p $(@D)
	EDGES_ODB=$(ODB) EDGES_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit lowpower/edges/netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(EDGES_NETLIST_DIR)/run.log: $(EDGES_NETLIST_DIR)/netlist.v $(EDGES_BENCH_SRC)/patched.sha256 $(EDGES_MODEL_INPUTS)
	$(call edges_simulate,$(EDGES_NETLIST_DIR),$<)

# A 2.0 RTL with the pilot RAM's gate enable tied high. Its pin gets an edge
# on every clk_half cycle, so the check must miss on it and on no other pin.
EDGES_FAULT_SRC := $(EDGES_DIR)/faults/enable_tied_high/src
EDGES_FAULT_PIN := u_mapper.u_pilot_ram.u_macro/clk

$(EDGES_FAULT_SRC)/patched.sha256: build/lowpower/src/patched.sha256 lowpower/faults/enable_tied_high.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r build/lowpower/src/rtl $(@D)/
	patch -d $(@D) -p1 --batch --forward --silent --no-backup-if-mismatch < lowpower/faults/enable_tied_high.patch
	@if diff -rq build/lowpower/src/rtl $(@D)/rtl > /dev/null; then \
	  echo "edges-faults: $(@D)/rtl is not damaged"; \
	  exit 1; \
	fi
	sha256sum $< lowpower/faults/enable_tied_high.patch > $@

edges-faults: $(EDGES_FAULT_SRC)/patched.sha256
	@if $(MAKE) --no-print-directory edges-rtl EDGES_SOURCE=$(EDGES_FAULT_SRC) > $(EDGES_DIR)/faults/edges-rtl.log 2>&1; then \
	  cat $(EDGES_DIR)/faults/edges-rtl.log; \
	  echo "edges-faults: the check passed on a damaged input"; \
	  exit 1; \
	fi
	@grep "^MISS" $(EDGES_DIR)/faults/edges-rtl.log
	@grep -q "^MISS $(EDGES_FAULT_PIN) " $(EDGES_DIR)/faults/edges-rtl.log
	@test $$(grep -c "^MISS" $(EDGES_DIR)/faults/edges-rtl.log) -eq 1
	@grep "^edges: " $(EDGES_DIR)/faults/edges-rtl.log
	@echo "edges-faults: the check missed on the tied enable, and on nothing else"

# Copy of the 2.0 RTL with one of lowpower/faults/*.patch applied
EDGES_FAULTS_DIR := $(EDGES_DIR)/faults

$(EDGES_FAULTS_DIR)/%/src/patched.sha256: build/lowpower/src/patched.sha256 lowpower/faults/%.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r build/lowpower/src/rtl $(@D)/
	patch -d $(@D) -p1 --batch --forward --silent --no-backup-if-mismatch < lowpower/faults/$*.patch
	@if diff -rq build/lowpower/src/rtl $(@D)/rtl > /dev/null; then \
	  echo "$(@D)/rtl is not damaged"; \
	  exit 1; \
	fi
	sha256sum $< lowpower/faults/$*.patch > $@

# Runs check target $(2) on fault copy $(1) and requires it to fail with one
# MISS line only, the one that starts with $(3)
define edges_fault
	@if $(MAKE) --no-print-directory $(2) EDGES_SOURCE=$(EDGES_FAULTS_DIR)/$(1)/src \
	  > $(EDGES_FAULTS_DIR)/$(1)/$(2).log 2>&1; then \
	  cat $(EDGES_FAULTS_DIR)/$(1)/$(2).log; \
	  echo "$@: $(2) passed on a damaged input"; \
	  exit 1; \
	fi
	@grep "^MISS" $(EDGES_FAULTS_DIR)/$(1)/$(2).log || { tail -n 30 $(EDGES_FAULTS_DIR)/$(1)/$(2).log; exit 1; }
	@grep -q "^MISS $(3) " $(EDGES_FAULTS_DIR)/$(1)/$(2).log
	@test $$(grep -c "^MISS" $(EDGES_FAULTS_DIR)/$(1)/$(2).log) -eq 1
	@grep -E "^(edges: [0-9]+ pins|gate edges: [0-9]+ gates)," $(EDGES_FAULTS_DIR)/$(1)/$(2).log
endef

# A 2.0 RTL with the test enable of the output stage's Y read gate inverted
# at that cell's SE pin. The SRAM's rclk then gets an edge on every cycle.
edges-faults-test-enable: $(EDGES_FAULTS_DIR)/macro_gate_test_enable/src/patched.sha256
	$(call edges_fault,macro_gate_test_enable,edges-rtl,u_output_stage.u_ram_y.u_macro/rclk)
	@echo "$@: the check missed on the inverted test enable, and on nothing else"

# Clock-gate cells, on the run of the edge count
EDGES_GATES := lowpower/clock_gate_cells.tsv

gate-edges-rtl: $(EDGES_RTL_DIR)/run.log $(EDGES_GATES) $(EDGES_TABLE) lowpower/edges/gates.py
	python3 lowpower/edges/gates.py $(EDGES_GATES) $(EDGES_TABLE) $<

gate-edges-netlist: $(EDGES_NETLIST_DIR)/run.log $(EDGES_GATES) $(EDGES_TABLE) lowpower/edges/gates.py
	python3 lowpower/edges/gates.py $(EDGES_GATES) $(EDGES_TABLE) $<

# A 2.0 RTL with the assembly's entry gate held open by its SE pin. No port
# and no SRAM pin changes, so only the gate check can see it.
gate-edges-faults: $(EDGES_FAULTS_DIR)/unit_gate_test_enable/src/patched.sha256
	$(call edges_fault,unit_gate_test_enable,gate-edges-rtl,u_assembly.u_entry_gate.u_icg)
	@echo "$@: the check missed on the tied test enable, and on nothing else"

# Duty of every SRAM port and the power figures of 1.2, from the 1.2 RTL's
# workload, the locked limits (power.macro_mw) and the 1.2 sign-off's
# report.json, power/instances.tsv, power/macro*.lib and parasitics/TT.spef,
# read from MEASURE_SIGNOFF
MEASURE_SIGNOFF ?= build/signoff/txdsp-swapdone

lowpower-measure: $(EDGES_TABLE) lowpower/edges/measure.py lowpower/edges/check.py signoff/txdsp.limits.toml
	$(MAKE) --no-print-directory $(EDGES_DIR)/rtl-swapdone/run.log EDGES_SOURCE=build/eco/swapdone/src
	python3 lowpower/edges/measure.py $(EDGES_TABLE) $(EDGES_DIR)/rtl-swapdone/run.log $(MEASURE_SIGNOFF) \
	  signoff/txdsp.limits.toml > $(EDGES_DIR)/measure-1.2.rst.next
	@mv $(EDGES_DIR)/measure-1.2.rst.next $(EDGES_DIR)/measure-1.2.rst
	@cat $(EDGES_DIR)/measure-1.2.rst
