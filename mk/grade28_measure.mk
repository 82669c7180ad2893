# Release 2.0's final database timed with the 28 GBd grade's constraints,
# failing setup paths by unit and by cause

G28M_DIR ?= build/grade28/measure
G28M_ODB ?= build/lowpower/flow/final.odb
G28M_SPEF_DIR ?= build/signoff/txdsp-lowpower/parasitics
G28M_SIGNOFF ?= build/signoff/txdsp-lowpower/report.json
G28M_FUNC_SDC ?= constraints/func_28g.sdc
G28M_PATH_LIMIT := 30
G28M_TIMEOUT := 1800
G28M_OPENROAD := openroad -no_init -threads 4 -exit

# Sessions, named mode-corner; func-960 times the 2.0 constraints, to
# compare with the sign-off's figures
G28M_SESSIONS := func-960-SS func-960-FF func-SS func-FF shift-SS shift-FF

g28m_corner = $(lastword $(subst -, ,$(1)))
g28m_sdc = $(if $(filter func-960-%,$(1)),constraints/func.sdc,$(if $(filter func-%,$(1)),$(G28M_FUNC_SDC),constraints/shift.sdc))

.PHONY: grade28-measure grade28-measure-faults

grade28-measure: $(foreach session,$(G28M_SESSIONS),$(G28M_DIR)/$(session)/figures.tsv)
	python3 grade28/measure.py --dir $(G28M_DIR) --signoff $(G28M_SIGNOFF) --path-limit $(G28M_PATH_LIMIT)

# The kit's sequential cells without the condition on each ICG's CLK to GCLK
# fall arc, one per ICG cell, so that shift sessions time the gated registers
G28M_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(G28M_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner).lib))

$(G28M_DIR)/lib/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(@D)
	@kit=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$*_nldm_220123.lib; \
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$kit > $@.next; \
	removed=$$(( $$(wc -l < $$kit) - $$(wc -l < $@.next) )); \
	cells=$$(grep -c '^ *cell (ICG' $$kit); \
	test $$removed -gt 0 -a $$removed -eq $$cells || { echo "MISS grade28-measure: $$removed conditions removed from $$kit for $$cells ICG cells"; exit 1; }
	@mv $@.next $@

$(G28M_DIR)/%/figures.tsv: $(G28M_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*.tsv $(@D)/*.rpt
	@MEASURE_ODB=$(G28M_ODB) MEASURE_SPEF=$(G28M_SPEF_DIR)/$(call g28m_corner,$*).spef MEASURE_SDC=$(call g28m_sdc,$*) \
	  MEASURE_CORNER=$(call g28m_corner,$*) MEASURE_DIR=$(@D) MEASURE_PATH_LIMIT=$(G28M_PATH_LIMIT) \
	  MEASURE_SEQ_DIR=$(G28M_DIR)/lib timeout $(G28M_TIMEOUT) $(G28M_OPENROAD) grade28/measure.tcl > $(@D)/session.log 2>&1 && test -f $@ || { \
	  grep "^MISS" $(@D)/session.log || tail -n 20 $(@D)/session.log; \
	  echo "MISS grade28-measure: session $* failed, see $(@D)/session.log"; \
	  exit 1; \
	}
	@echo "grade28-measure: session $* with $(call g28m_sdc,$*) at $(call g28m_corner,$*)"

# The measurement on damaged inputs, where it must miss: constraints with a
# misspelt DAC port, parasitics that do not exist, a report line that the
# tables cannot read and a session without its endpoint table
G28M_FAULT_DIR = $(G28M_DIR)/faults

define g28m_expect_miss
	@if $(1) > $(G28M_FAULT_DIR)/$(2).log 2>&1; then \
	  cat $(G28M_FAULT_DIR)/$(2).log; \
	  echo "grade28-measure-faults: passed on a damaged input ($(2))"; \
	  exit 1; \
	fi; \
	grep "^MISS" $(G28M_FAULT_DIR)/$(2).log | head -n 1
endef

grade28-measure-faults: grade28-measure
	@rm -rf $(G28M_FAULT_DIR)
	@mkdir -p $(G28M_FAULT_DIR)/constraints
	sed -e 's/get_ports {dac_valid /get_ports {dac_vald /' $(G28M_FUNC_SDC) > $(G28M_FAULT_DIR)/constraints/func_28g.sdc
	@test "$$(diff $(G28M_FUNC_SDC) $(G28M_FAULT_DIR)/constraints/func_28g.sdc | grep -c '^>')" -eq 1 || { \
	  echo "grade28-measure-faults: $(G28M_FAULT_DIR)/constraints/func_28g.sdc is not damaged as intended"; exit 1; }
	$(call g28m_expect_miss,$(MAKE) --no-print-directory $(G28M_FAULT_DIR)/sdc/func-SS/figures.tsv \
	  G28M_DIR=$(G28M_FAULT_DIR)/sdc G28M_FUNC_SDC=$(G28M_FAULT_DIR)/constraints/func_28g.sdc,constraints)
	$(call g28m_expect_miss,$(MAKE) --no-print-directory $(G28M_FAULT_DIR)/spef/func-SS/figures.tsv \
	  G28M_DIR=$(G28M_FAULT_DIR)/spef G28M_SPEF_DIR=$(G28M_FAULT_DIR)/no_such_folder,parasitics)
	@mkdir -p $(G28M_FAULT_DIR)/report $(G28M_FAULT_DIR)/table
	@for session in $(G28M_SESSIONS); do \
	  cp -r $(G28M_DIR)/$$session $(G28M_FAULT_DIR)/report/; \
	  cp -r $(G28M_DIR)/$$session $(G28M_FAULT_DIR)/table/; \
	done
	sed -i -e '0,/library setup time/s/library setup time/library set-up time/' $(G28M_FAULT_DIR)/report/func-SS/setup_paths.rpt
	rm $(G28M_FAULT_DIR)/table/func-FF/endpoints.tsv
	$(call g28m_expect_miss,python3 grade28/measure.py --dir $(G28M_FAULT_DIR)/report --signoff $(G28M_SIGNOFF) \
	  --path-limit $(G28M_PATH_LIMIT),report)
	$(call g28m_expect_miss,python3 grade28/measure.py --dir $(G28M_FAULT_DIR)/table --signoff $(G28M_SIGNOFF) \
	  --path-limit $(G28M_PATH_LIMIT),table)
	@echo "grade28-measure-faults: the measurement missed on every damaged input"
