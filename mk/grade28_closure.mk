# The 2.1 layout timed at the grade's periods and held to its own sign-off's
# figures: slack histogram and every endpoint group under +30 ps with its cause

G28C_DIR ?= build/grade28/closure
G28C_ODB ?= build/grade28/flow/final.odb
G28C_SPEF_DIR ?= build/signoff/txdsp-28g/parasitics
G28C_SIGNOFF ?= build/signoff/txdsp-28g/report.json
G28C_FUNC_SDC ?= constraints/func_28g.sdc
G28C_PATH_LIMIT := 30
# The reference launch stage of the causes is taken over the paths under
# +100 ps, since every path of run grade28-2 under +30 ps launches through a
# buffer
G28C_REFERENCE_LIMIT := 100
G28C_SESSIONS := func-SS func-FF shift-SS shift-FF

g28c_sdc = $(if $(filter func-%,$(1)),$(G28C_FUNC_SDC),constraints/shift.sdc)

.PHONY: grade28-closure grade28-closure-faults

grade28-closure: $(foreach session,$(G28C_SESSIONS),$(G28C_DIR)/$(session)/figures.tsv)
	python3 grade28/measure.py --closure --dir $(G28C_DIR) --signoff $(G28C_SIGNOFF) \
	  --path-limit $(G28C_PATH_LIMIT) --reference-limit $(G28C_REFERENCE_LIMIT)

# Sessions of grade28/measure.tcl, on the measurement's copies of the
# sequential libraries
# mk/grade28_measure.mk is read after this file, so the library list is
# spelt out here.
G28C_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,build/grade28/measure/lib/asap7sc7p5t_SEQ_$(vt)_$(corner).lib))

$(G28C_DIR)/%/figures.tsv: $(G28C_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*.tsv $(@D)/*.rpt
	@MEASURE_ODB=$(G28C_ODB) MEASURE_SPEF=$(G28C_SPEF_DIR)/$(call g28m_corner,$*).spef MEASURE_SDC=$(call g28c_sdc,$*) \
	  MEASURE_CORNER=$(call g28m_corner,$*) MEASURE_DIR=$(@D) MEASURE_PATH_LIMIT=$(G28C_REFERENCE_LIMIT) \
	  MEASURE_SEQ_DIR=$(G28M_DIR)/lib timeout $(G28M_TIMEOUT) $(G28M_OPENROAD) grade28/measure.tcl > $(@D)/session.log 2>&1 && test -f $@ || { \
	  grep "^MISS" $(@D)/session.log || tail -n 20 $(@D)/session.log; \
	  echo "MISS grade28-closure: session $* failed, see $(@D)/session.log"; \
	  exit 1; \
	}
	@echo "grade28-closure: session $* with $(call g28c_sdc,$*) at $(call g28m_corner,$*)"

# Damaged inputs, on each of which the closure report must miss, and for
# that input's reason: constraints with a misspelt DAC port, parasitics that
# do not exist, a path report line that the tables cannot read, and a
# sign-off figure moved by 0.6 ps
G28C_FAULT_DIR = $(G28C_DIR)/faults

define g28c_expect_miss
	@if $(1) > $(G28C_FAULT_DIR)/$(2).log 2>&1; then \
	  cat $(G28C_FAULT_DIR)/$(2).log; \
	  echo "grade28-closure-faults: passed on a damaged input ($(2))"; \
	  exit 1; \
	fi; \
	grep "^MISS" $(G28C_FAULT_DIR)/$(2).log | head -n 1 | grep -F "$(3)" || { \
	  cat $(G28C_FAULT_DIR)/$(2).log; \
	  echo "grade28-closure-faults: missed on a damaged input ($(2)) for another reason than $(3)"; \
	  exit 1; \
	}
endef

grade28-closure-faults: grade28-closure
	@rm -rf $(G28C_FAULT_DIR)
	@mkdir -p $(G28C_FAULT_DIR)/constraints
	sed -e 's/get_ports {dac_valid /get_ports {dac_vald /' $(G28C_FUNC_SDC) > $(G28C_FAULT_DIR)/constraints/func_28g.sdc
	@test "$$(diff $(G28C_FUNC_SDC) $(G28C_FAULT_DIR)/constraints/func_28g.sdc | grep -c '^>')" -eq 1 || { \
	  echo "grade28-closure-faults: $(G28C_FAULT_DIR)/constraints/func_28g.sdc is not damaged as intended"; exit 1; }
	$(call g28c_expect_miss,$(MAKE) --no-print-directory $(G28C_FAULT_DIR)/sdc/func-SS/figures.tsv \
	  G28C_DIR=$(G28C_FAULT_DIR)/sdc G28C_FUNC_SDC=$(G28C_FAULT_DIR)/constraints/func_28g.sdc,constraints,port 'dac_vald' not found)
	$(call g28c_expect_miss,$(MAKE) --no-print-directory $(G28C_FAULT_DIR)/spef/func-SS/figures.tsv \
	  G28C_DIR=$(G28C_FAULT_DIR)/spef G28C_SPEF_DIR=$(G28C_FAULT_DIR)/no_such_folder,parasitics,the parasitics file)
	@mkdir -p $(G28C_FAULT_DIR)/report $(G28C_FAULT_DIR)/calibration
	@for session in $(G28C_SESSIONS); do \
	  cp -r $(G28C_DIR)/$$session $(G28C_FAULT_DIR)/report/; \
	  cp -r $(G28C_DIR)/$$session $(G28C_FAULT_DIR)/calibration/; \
	done
	sed -i -e '0,/library setup time/s/library setup time/library set-up time/' $(G28C_FAULT_DIR)/report/func-SS/setup_paths.rpt
	@grep -q "library set-up time" $(G28C_FAULT_DIR)/report/func-SS/setup_paths.rpt || { \
	  echo "grade28-closure-faults: $(G28C_FAULT_DIR)/report/func-SS/setup_paths.rpt is not damaged as intended"; exit 1; }
	$(call g28c_expect_miss,python3 grade28/measure.py --closure --dir $(G28C_FAULT_DIR)/report --signoff $(G28C_SIGNOFF) \
	  --path-limit $(G28C_PATH_LIMIT) --reference-limit $(G28C_REFERENCE_LIMIT),report,library set-up time)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["setup_slack_func_SS_ns"] += 0.0006; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(G28C_SIGNOFF) $(G28C_FAULT_DIR)/report.json
	$(call g28c_expect_miss,python3 grade28/measure.py --closure --dir $(G28C_FAULT_DIR)/calibration \
	  --signoff $(G28C_FAULT_DIR)/report.json --path-limit $(G28C_PATH_LIMIT) --reference-limit $(G28C_REFERENCE_LIMIT),calibration,(setup_slack_func_SS_ns))
	@echo "grade28-closure-faults: the closure report missed on every damaged input"
