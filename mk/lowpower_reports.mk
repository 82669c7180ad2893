# Clock-gate enables and setup against the previous release, on the 2.0 database

LP_REPORT_DIR ?= build/checks-lowpower
LP_REPORT_TIMEOUT ?= 1800
LP_REPORT_OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: lowpower-reports lowpower-clock-gates lowpower-setup-compare lowpower-reports-faults

# One report after the other, so that their tables do not interleave, and
# the second runs even when the first misses
lowpower-reports:
	@status=0; \
	$(MAKE) --no-print-directory lowpower-clock-gates || status=1; \
	$(MAKE) --no-print-directory lowpower-setup-compare || status=1; \
	exit $$status

# Runs a session and keeps its output in a log beside its table. A session
# that fails shows its MISS line, or the end of its log.
define report_session
	@mkdir -p $(@D)
	@rm -f $@
	@$(2) timeout $(LP_REPORT_TIMEOUT) $(LP_REPORT_OPENROAD) lowpower/$(1).tcl > $(@:.tsv=.log) 2>&1 || { \
	  grep "^MISS" $(@:.tsv=.log) || tail -n 20 $(@:.tsv=.log); \
	  echo "MISS $(1): the session for $@ failed, see $(@:.tsv=.log)"; \
	  exit 1; \
	}
endef

# Judges the sessions' tables, with the verdict line last
define report_verdict
	@$(3) timeout $(LP_REPORT_TIMEOUT) $(LP_REPORT_OPENROAD) lowpower/$(1).tcl > $(2) 2>&1; status=$$?; \
	grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO" $(2); \
	grep -q "^\(PASS\|MISS\) $(1):" $(2) || echo "MISS $(1), no verdict (exit $$status), see $(2)"; \
	test $$status -eq 0 && grep -q "^PASS $(1):" $(2)
endef

# Clock gates: one session for each mode and corner. A % in GATE_SPEF stands
# for the corner, and a SPEF named without one serves every corner.
GATE_ODB ?= build/lowpower/flow/final.odb
GATE_SPEF ?= build/signoff/txdsp-lowpower/parasitics/%.spef
GATE_SDC_DIR ?= constraints
GATE_FUNC_SDC ?= $(GATE_SDC_DIR)/func.sdc
GATE_DIR = $(LP_REPORT_DIR)/clock_gates
GATE_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(GATE_DIR)/$(mode)_$(corner).tsv))

gate_mode = $(word 1,$(subst _, ,$(1)))
gate_corner = $(word 2,$(subst _, ,$(1)))

$(GATE_DIR)/%.tsv: FORCE
	$(call report_session,clock_gates,GATE_MODE=$(call gate_mode,$*) GATE_CORNER=$(call gate_corner,$*) GATE_ODB=$(GATE_ODB) \
	  GATE_SPEF=$(subst %,$(call gate_corner,$*),$(GATE_SPEF)) GATE_SDC=$(if $(filter func,$(call gate_mode,$*)),$(GATE_FUNC_SDC),$(GATE_SDC_DIR)/$(call gate_mode,$*).sdc) GATE_TABLE=$@)

lowpower-clock-gates: $(GATE_SESSIONS)
	$(call report_verdict,clock_gates,$(GATE_DIR)/verdict.log,GATE_DIR=$(GATE_DIR) GATE_ODB=$(GATE_ODB))

# Setup at SS in func mode, the previous release's database against the new one
COMPARE_OLD_ODB ?= build/eco/swapdone/final.odb
COMPARE_OLD_SPEF ?= build/eco/swapdone/final.spef
COMPARE_NEW_ODB ?= build/lowpower/flow/final.odb
COMPARE_NEW_SPEF ?= build/signoff/txdsp-lowpower/parasitics/SS.spef
COMPARE_OLD_SDC ?= constraints/func.sdc
COMPARE_NEW_SDC ?= constraints/func.sdc
COMPARE_DIR = $(LP_REPORT_DIR)/setup_compare

$(COMPARE_DIR)/old.tsv: FORCE
	$(call report_session,setup_compare,COMPARE_ODB=$(COMPARE_OLD_ODB) COMPARE_SPEF=$(COMPARE_OLD_SPEF) COMPARE_SDC=$(COMPARE_OLD_SDC) COMPARE_TABLE=$@)

$(COMPARE_DIR)/new.tsv: FORCE
	$(call report_session,setup_compare,COMPARE_ODB=$(COMPARE_NEW_ODB) COMPARE_SPEF=$(COMPARE_NEW_SPEF) COMPARE_SDC=$(COMPARE_NEW_SDC) COMPARE_TABLE=$@)

lowpower-setup-compare: $(COMPARE_DIR)/old.tsv $(COMPARE_DIR)/new.tsv
	$(call report_verdict,setup_compare,$(COMPARE_DIR)/verdict.log,COMPARE_OLD_TABLE=$(COMPARE_DIR)/old.tsv COMPARE_NEW_TABLE=$(COMPARE_DIR)/new.tsv \
	  COMPARE_OLD_ODB=$(COMPARE_OLD_ODB) COMPARE_NEW_ODB=$(COMPARE_NEW_ODB) COMPARE_REPORT=$(COMPARE_DIR)/setup_compare.txt)

# Each report on damaged inputs, where it must miss. The copy of the func
# constraints runs clk_apb at 500 ps, which leaves the APB register gate's
# enable short of setup, holds the assembly gate's enable at 1, so that its
# check is gone, and takes 30 ps off clk_dsp, so that the new database loses
# setup everywhere in that domain. The comparison also misses on a SPEF that
# does not exist.
LP_FAULT_DIR = $(LP_REPORT_DIR)/faults
LP_FAULT_SDC = $(LP_FAULT_DIR)/constraints

define expect_report_miss
	@if $(MAKE) --no-print-directory $(1) LP_REPORT_DIR=$(LP_FAULT_DIR)/$(2) $(3) > $(LP_FAULT_DIR)/$(2).log 2>&1; then \
	  cat $(LP_FAULT_DIR)/$(2).log; \
	  echo "lowpower-reports-faults: $(1) passed on a damaged input ($(2))"; \
	  exit 1; \
	fi; \
	grep "^MISS" $(LP_FAULT_DIR)/$(2).log | tail -n 1
endef

lowpower-reports-faults:
	@mkdir -p $(LP_FAULT_SDC)
	cp constraints/shift.sdc $(LP_FAULT_SDC)/shift.sdc
	sed -e 's/^set apb_period 10000$$/set apb_period 500/' -e 's/^set dsp_period 960$$/set dsp_period 930/' \
	  constraints/func.sdc > $(LP_FAULT_SDC)/func.sdc
	echo 'set_case_analysis 1 [get_pins u_assembly.u_entry_gate.u_icg/ENA]' >> $(LP_FAULT_SDC)/func.sdc
	@test "$$(diff constraints/func.sdc $(LP_FAULT_SDC)/func.sdc | grep -c '^>')" -eq 3 || { \
	  echo "lowpower-reports-faults: $(LP_FAULT_SDC)/func.sdc is not damaged as intended"; exit 1; }
	$(call expect_report_miss,lowpower-clock-gates,gate_constraints,GATE_SDC_DIR=$(LP_FAULT_SDC))
	@grep -q "^MISS u_regs.u_hold_gate.u_icg func SS: setup slack" $(LP_FAULT_DIR)/gate_constraints/clock_gates/clock_gates.txt
	@grep -q "^MISS u_assembly.u_entry_gate.u_icg func SS: no setup check" $(LP_FAULT_DIR)/gate_constraints/clock_gates/clock_gates.txt
	$(call expect_report_miss,lowpower-setup-compare,compare_constraints,COMPARE_NEW_SDC=$(LP_FAULT_SDC)/func.sdc)
	$(call expect_report_miss,lowpower-setup-compare,compare_parasitics,COMPARE_NEW_SPEF=$(LP_FAULT_DIR)/no_such.spef)
	@echo "lowpower-reports-faults: both reports missed on every damaged input"
