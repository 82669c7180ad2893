# Release 2.1 function checks: the 2.0 edge counts over a case that loads
# coefficient bank 1 and swaps to it as well as over the workload, and a case
# that drives the equalizer's output into saturation
#
# The edge counts use mk/edges.mk's bench build, scripts and tables. The
# RTL source folder is one that a patched.sha256 rule makes, and a database
# given as ODB must exist.

G28_VERIFY_DIR := build/grade28/verify
G28_PERIOD_NS := 0.857

.PHONY: grade28-edges-rtl grade28-gate-edges-rtl grade28-edges-netlist grade28-gate-edges-netlist
.PHONY: grade28-edges-faults grade28-edges-faults-released grade28-gate-edges-faults grade28-cases grade28-saturation \
  grade28-saturation-faults

# Edge counts
G28_EDGES_DIR := $(G28_VERIFY_DIR)/edges
G28_EDGES_CASE := feedback
G28_EDGES_PLUSARGS = +verilator+seed+1 +test=$(1) +cases=$(EDGES_BENCH_SRC)/tests/cases +period_ns=$(G28_PERIOD_NS)

G28_EDGES_SOURCE ?= build/grade28/src
G28_EDGES_NAME ?= $(notdir $(patsubst %/src,%,$(G28_EDGES_SOURCE)))
G28_EDGES_RTL_DIR = $(G28_EDGES_DIR)/rtl-$(G28_EDGES_NAME)

G28_EDGES_ODB ?= build/grade28/flow/final.odb
G28_EDGES_ODB_DIR = $(patsubst %/,%,$(dir $(G28_EDGES_ODB)))
G28_EDGES_NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(G28_EDGES_ODB_DIR))))-$(notdir $(G28_EDGES_ODB_DIR))
G28_EDGES_NETLIST_DIR = $(G28_EDGES_DIR)/netlist-$(G28_EDGES_NETLIST_NAME)

# Runs command $(1) on the workload's log and the case's log in folder $(2),
# and fails if either fails
define g28_edges_judge
	@status=0; \
	for log in $(2)/run.log $(2)/$(G28_EDGES_CASE).log; do \
	  $(1) $$log || status=1; \
	done; \
	exit $$status
endef

# The bench of edges_simulate, built and run on the workload, then run again
# on the case
$(G28_EDGES_RTL_DIR)/run.log $(G28_EDGES_NETLIST_DIR)/run.log: EDGES_PLUSARGS = $(call G28_EDGES_PLUSARGS,workload)

$(G28_EDGES_RTL_DIR)/run.log: $(G28_EDGES_SOURCE)/patched.sha256 $(wildcard $(G28_EDGES_SOURCE)/rtl/*.sv) \
    $(EDGES_BENCH_SRC)/patched.sha256 $(EDGES_MODEL_INPUTS)
	$(call edges_simulate,$(@D),$$(ls $(G28_EDGES_SOURCE)/rtl/*_pkg.sv) $$(ls $(G28_EDGES_SOURCE)/rtl/*.sv | grep -v _pkg.sv))

$(G28_EDGES_DIR)/%/$(G28_EDGES_CASE).log: $(G28_EDGES_DIR)/%/run.log
	timeout $(EDGES_TIMEOUT) $(@D)/obj/bench $(call G28_EDGES_PLUSARGS,$(G28_EDGES_CASE)) > $@.next 2>&1 \
	  || { tail -n 30 $@.next; echo "grade28 edges: the $(G28_EDGES_CASE) case did not finish"; exit 1; }
	@mv $@.next $@

grade28-edges-rtl: $(G28_EDGES_RTL_DIR)/run.log $(G28_EDGES_RTL_DIR)/$(G28_EDGES_CASE).log $(EDGES_TABLE) lowpower/edges/check.py
	$(call g28_edges_judge,python3 lowpower/edges/check.py $(EDGES_TABLE),$(G28_EDGES_RTL_DIR))

grade28-gate-edges-rtl: $(G28_EDGES_RTL_DIR)/run.log $(G28_EDGES_RTL_DIR)/$(G28_EDGES_CASE).log $(EDGES_GATES) \
    $(EDGES_TABLE) lowpower/edges/gates.py
	$(call g28_edges_judge,python3 lowpower/edges/gates.py $(EDGES_GATES) $(EDGES_TABLE),$(G28_EDGES_RTL_DIR))

# Netlist of a final database, as write_verilog gives it
$(G28_EDGES_NETLIST_DIR)/netlist.v: $(G28_EDGES_ODB) lowpower/edges/netlist.tcl
	@mkdir -p $(@D)
	EDGES_ODB=$(G28_EDGES_ODB) EDGES_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit lowpower/edges/netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(G28_EDGES_NETLIST_DIR)/run.log: $(G28_EDGES_NETLIST_DIR)/netlist.v $(EDGES_BENCH_SRC)/patched.sha256 $(EDGES_MODEL_INPUTS)
	$(call edges_simulate,$(@D),$<)

grade28-edges-netlist: $(G28_EDGES_NETLIST_DIR)/run.log $(G28_EDGES_NETLIST_DIR)/$(G28_EDGES_CASE).log $(EDGES_TABLE) \
    lowpower/edges/check.py
	$(call g28_edges_judge,python3 lowpower/edges/check.py $(EDGES_TABLE),$(G28_EDGES_NETLIST_DIR))

grade28-gate-edges-netlist: $(G28_EDGES_NETLIST_DIR)/run.log $(G28_EDGES_NETLIST_DIR)/$(G28_EDGES_CASE).log \
    $(EDGES_GATES) $(EDGES_TABLE) lowpower/edges/gates.py
	$(call g28_edges_judge,python3 lowpower/edges/gates.py $(EDGES_GATES) $(EDGES_TABLE),$(G28_EDGES_NETLIST_DIR))

# Copies of the 2.1 RTL with one fault patch applied, from grade28/faults/
# or from 2.0's lowpower/faults/
G28_FAULTS_DIR := $(G28_VERIFY_DIR)/faults

define g28_fault_copy
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r build/grade28/src/rtl $(@D)/
	patch -d $(@D) -p1 --batch --forward --silent --no-backup-if-mismatch < $(1)
	@if diff -rq build/grade28/src/rtl $(@D)/rtl > /dev/null; then \
	  echo "$(@D)/rtl is not damaged"; \
	  exit 1; \
	fi
	sha256sum $< $(1) > $@
endef

$(G28_FAULTS_DIR)/%/src/patched.sha256: build/grade28/src/patched.sha256 grade28/faults/%.patch
	$(call g28_fault_copy,grade28/faults/$*.patch)

$(G28_FAULTS_DIR)/%/src/patched.sha256: build/grade28/src/patched.sha256 lowpower/faults/%.patch
	$(call g28_fault_copy,lowpower/faults/$*.patch)

# Runs check target $(2) on fault copy $(1) and requires it to fail with a
# MISS line that starts with $(3). Any other MISS line must match $(4).
define g28_edges_fault
	@if $(MAKE) --no-print-directory $(2) G28_EDGES_SOURCE=$(G28_FAULTS_DIR)/$(1)/src \
	  > $(G28_FAULTS_DIR)/$(1)/$(2).log 2>&1; then \
	  cat $(G28_FAULTS_DIR)/$(1)/$(2).log; \
	  echo "$@: $(2) passed on a damaged input"; \
	  exit 1; \
	fi
	@grep -E "^(MISS|(gate )?edges: )" $(G28_FAULTS_DIR)/$(1)/$(2).log || { tail -n 30 $(G28_FAULTS_DIR)/$(1)/$(2).log; exit 1; }
	@grep -q "^MISS $(3) " $(G28_FAULTS_DIR)/$(1)/$(2).log
	@test $$(grep "^MISS" $(G28_FAULTS_DIR)/$(1)/$(2).log | grep -v "^MISS $(3) " | grep -Evc "$(4)") -eq 0
endef

# Bank 1's gate enable tied low. The workload's counts pass, since the
# workload never accesses bank 1, and the case's counts miss on that pin.
G28_EDGES_FAULT_PIN := u_equalizer.g_bank\[1\].u_coefficients.u_macro/clk

grade28-edges-faults: $(G28_FAULTS_DIR)/bank_enable_stuck_low/src/patched.sha256
	$(call g28_edges_fault,bank_enable_stuck_low,grade28-edges-rtl,$(G28_EDGES_FAULT_PIN),^MISS the bench did not print BENCH PASS$$)
	@grep -Eq "^edges: [0-9]+ pins, [0-9]+ passed, 0 missed \(.*/run\.log\)$$" \
	  $(G28_FAULTS_DIR)/bank_enable_stuck_low/grade28-edges-rtl.log
	@echo "$@: the workload's counts passed, the $(G28_EDGES_CASE) case's counts missed on the tied enable"

# 2.0's entry gate held open by its SE pin, which only the gate counts see
grade28-gate-edges-faults: $(G28_FAULTS_DIR)/unit_gate_test_enable/src/patched.sha256
	$(call g28_edges_fault,unit_gate_test_enable,grade28-gate-edges-rtl,u_assembly.u_entry_gate.u_icg,^$$)
	@test $$(grep -c "^MISS u_assembly.u_entry_gate.u_icg " $(G28_FAULTS_DIR)/unit_gate_test_enable/grade28-gate-edges-rtl.log) -eq 2
	@echo "$@: the gate counts missed on the tied test enable in both runs, and on nothing else"

# Case folder of the sign-off's bench runs for this grade: the 2.0 cases and
# the saturation case side by side, since a run reads all its cases from one
# folder
G28_CASES := build/grade28/cases

grade28-cases: $(G28_CASES)/cases.sha256

# The saturation case reaches the 1.2 copy with the other cases. Only the
# case folders are copied, so the generator, check and counter beside them in
# tests/cases stay out of the bench's data.
$(G28_CASES)/cases.sha256: $(EDGES_BENCH_SRC)/patched.sha256 $(wildcard tests/cases/saturation/*.hex)
	@rm -rf $(G28_CASES)
	@mkdir -p $(G28_CASES)
	cp -r $(EDGES_BENCH_SRC)/tests/cases/*/ $(G28_CASES)/
	cd $(G28_CASES) && find . -name "*.hex" | LC_ALL=C sort | xargs sha256sum > cases.sha256

# Saturation case on the 2.0 RTL, in the run that the sign-off is to make,
# with a counter of saturated outputs bound into the equalizer
G28_SATURATION_DIR := $(G28_VERIFY_DIR)/saturation
G28_SATURATION_SOURCE ?= build/grade28/src
G28_SATURATION_PLUSARGS = +verilator+seed+1 +test=$(1) +cases=$(2) +period_ns=$(G28_PERIOD_NS)
G28_SATURATION_RUN := apb,saturation

$(G28_SATURATION_DIR)/obj/bench: $(G28_SATURATION_SOURCE)/patched.sha256 $(wildcard $(G28_SATURATION_SOURCE)/rtl/*.sv) \
    $(EDGES_BENCH_SRC)/patched.sha256 $(patsubst %,macros/%.sv,$(EDGES_MACROS)) tests/cases/saturation_counter.sv
	@mkdir -p $(G28_SATURATION_DIR)
	python3 scripts/cell_models.py $(G28_SATURATION_DIR)/cells.v $$(ls $(G28_SATURATION_SOURCE)/rtl/*.sv)
	@echo "saturation: building the bench in $(G28_SATURATION_DIR)"
	@$(EDGES_VERILATOR) --Mdir $(G28_SATURATION_DIR)/obj $(patsubst %,macros/%.sv,$(EDGES_MACROS)) \
	  $(G28_SATURATION_DIR)/cells.v $$(ls $(G28_SATURATION_SOURCE)/rtl/*_pkg.sv) \
	  $$(ls $(G28_SATURATION_SOURCE)/rtl/*.sv | grep -v _pkg.sv) tests/cases/saturation_counter.sv \
	  $(EDGES_BENCH_SRC)/tb/txdsp_tb.sv > $(G28_SATURATION_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(G28_SATURATION_DIR)/build.log; echo "saturation: the bench did not build"; exit 1; }

# Runs the bench on cases $(1) from folder $(2) into log $(3)
define g28_saturation_run
	timeout $(EDGES_TIMEOUT) $(G28_SATURATION_DIR)/obj/bench $(call G28_SATURATION_PLUSARGS,$(1),$(2)) > $(3).next 2>&1 \
	  || { tail -n 30 $(3).next; echo "saturation: the bench did not finish"; exit 1; }
	@mv $(3).next $(3)
endef

$(G28_SATURATION_DIR)/run.log: $(G28_SATURATION_DIR)/obj/bench $(G28_CASES)/cases.sha256
	$(call g28_saturation_run,$(G28_SATURATION_RUN),$(G28_CASES),$@)

# The committed case files are the generator's
grade28-saturation: $(G28_SATURATION_DIR)/run.log tests/cases/saturation_check.py
	@rm -rf $(G28_SATURATION_DIR)/generated
	python3 tests/cases/gen_saturation.py --out $(G28_SATURATION_DIR)/generated
	diff -r tests/cases/saturation $(G28_SATURATION_DIR)/generated/saturation
	@grep -E "^(case |BENCH )" $<
	python3 tests/cases/saturation_check.py $<

# The bench must fail on one changed sample of the expected output and on an
# equalizer that wraps instead of saturating, and the counter's check on the
# workload, which never saturates
G28_SATURATION_DAMAGED := $(G28_SATURATION_DIR)/damaged
G28_SATURATION_FAULT := $(G28_FAULTS_DIR)/equalizer_wraps

grade28-saturation-faults: $(G28_SATURATION_DIR)/obj/bench $(G28_CASES)/cases.sha256 tests/cases/saturation_check.py \
    $(G28_SATURATION_FAULT)/src/patched.sha256
	@rm -rf $(G28_SATURATION_DAMAGED)
	@mkdir -p $(G28_SATURATION_DAMAGED)/cases
	cp -r tests/cases/saturation $(G28_SATURATION_DAMAGED)/cases/
	sed -i '2s/^\(.....\)0/\11/' $(G28_SATURATION_DAMAGED)/cases/saturation/expect.hex
	@if cmp -s tests/cases/saturation/expect.hex $(G28_SATURATION_DAMAGED)/cases/saturation/expect.hex; then \
	  echo "$@: expect.hex is not damaged"; \
	  exit 1; \
	fi
	$(call g28_saturation_run,saturation,$(G28_SATURATION_DAMAGED)/cases,$(G28_SATURATION_DAMAGED)/expect.log)
	@grep "^BENCH FAIL saturation .*: DAC sample 0 " $(G28_SATURATION_DAMAGED)/expect.log
	@if grep -q "^BENCH PASS" $(G28_SATURATION_DAMAGED)/expect.log; then \
	  echo "$@: the bench passed on a damaged expect.hex"; \
	  exit 1; \
	fi
	$(call g28_saturation_run,workload,$(G28_CASES),$(G28_SATURATION_DAMAGED)/workload.log)
	@if python3 tests/cases/saturation_check.py $(G28_SATURATION_DAMAGED)/workload.log \
	  > $(G28_SATURATION_DAMAGED)/workload.check 2>&1; then \
	  cat $(G28_SATURATION_DAMAGED)/workload.check; \
	  echo "$@: the saturation check passed on the workload"; \
	  exit 1; \
	fi
	@cat $(G28_SATURATION_DAMAGED)/workload.check
	@test $$(grep "^MISS" $(G28_SATURATION_DAMAGED)/workload.check | grep -vc " of [0-9]* samples$$") -eq 0
	@if $(MAKE) --no-print-directory grade28-saturation G28_SATURATION_SOURCE=$(G28_SATURATION_FAULT)/src \
	  G28_SATURATION_DIR=$(G28_SATURATION_FAULT) > $(G28_SATURATION_FAULT)/grade28-saturation.log 2>&1; then \
	  cat $(G28_SATURATION_FAULT)/grade28-saturation.log; \
	  echo "$@: the saturation case passed on an equalizer that wraps"; \
	  exit 1; \
	fi
	@grep -E "^(BENCH|MISS|saturation: )" $(G28_SATURATION_FAULT)/grade28-saturation.log
	@grep -q "^BENCH FAIL saturation " $(G28_SATURATION_FAULT)/grade28-saturation.log
	@echo "$@: the bench failed on the changed sample and on the wrapping equalizer, and the check on the workload's counts of 0"

# 2.0's two RTL faults of the edge counts, on the 2.1 RTL: the pilot RAM's
# gate enable tied high, and the output stage's Y read gate with its test
# enable inverted. Each pin misses in both runs, and no other.
grade28-edges-faults-released: $(G28_FAULTS_DIR)/enable_tied_high/src/patched.sha256 \
    $(G28_FAULTS_DIR)/macro_gate_test_enable/src/patched.sha256
	$(call g28_edges_fault,enable_tied_high,grade28-edges-rtl,u_mapper.u_pilot_ram.u_macro/clk,^$$)
	$(call g28_edges_fault,macro_gate_test_enable,grade28-edges-rtl,u_output_stage.u_ram_y.u_macro/rclk,^$$)
	@echo "$@: the counts missed on each of 2.0's faults, and on nothing else"
