# Release 3.0 before routing: a placed or clocked database timed with wires
# estimated from the placement, setup endpoints under +30 ps by group and
# cause with the split of their skew, and the swing between two placements

H58M_ODB ?= $(H58_FLOW_DIR)/8_cts.odb
H58M_DIR ?= $(H58_DIR)/measure/cts
H58M_IDEAL ?= 0
H58M_SPLIT_FLAGS = $(if $(filter 1,$(H58M_IDEAL)),--ideal)
H58M_COMPARE ?=
H58M_SESSIONS := func-SS func-FF shift-SS shift-FF

.PHONY: h58-measure h58-clock-tree

h58-measure: $(foreach session,$(H58M_SESSIONS),$(H58M_DIR)/$(session)/figures.tsv)
	python3 h58/split.py --dir $(H58M_DIR) --path-limit 30 --out $(H58M_DIR)/split.txt $(H58M_SPLIT_FLAGS) $(if $(H58M_COMPARE),--compare $(H58M_COMPARE))

$(H58M_DIR)/%/figures.tsv: $(G28C_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*.tsv $(@D)/*.rpt
	@MEASURE_ODB=$(H58M_ODB) MEASURE_SPEF=placement MEASURE_IDEAL_CLOCKS=$(H58M_IDEAL) MEASURE_SDC=$(call g28c_sdc,$*) \
	  MEASURE_CORNER=$(call g28m_corner,$*) MEASURE_DIR=$(@D) MEASURE_PATH_LIMIT=100 \
	  MEASURE_SEQ_DIR=build/grade28/measure/lib timeout $(G28M_TIMEOUT) $(G28M_OPENROAD) grade28/measure.tcl > $(@D)/session.log 2>&1 && test -f $@ || { \
	  grep "^MISS" $(@D)/session.log || tail -n 20 $(@D)/session.log; \
	  echo "MISS h58-measure: session $* failed, see $(@D)/session.log"; \
	  exit 1; \
	}
	@echo "h58-measure: session $* of $(H58M_ODB) at $(call g28m_corner,$*)"

# Skew over clk_dsp and clk_half and insertion, SRAM pins included, on the
# clocked database with estimated wires
h58-clock-tree:
	CHECK_ODB=$(H58M_ODB) CHECK_SPEF_DIR=$(H58_DIR)/no_extraction FUNC_SDC=$(H58_SDC) openroad -no_init -threads 4 -exit scripts/clock_skew.tcl
