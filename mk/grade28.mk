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
G28_FLOW_DIR := $(G28_DIR)/flow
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
  FUNC_SDC=$(G28_SDC) SYNTH_PERIOD_PS=$(G28_SYNTH_PERIOD_PS) HOLD_SETUP_RESERVE_PS=$(G28_HOLD_SETUP_RESERVE_PS) \
  FLOW_SPARES=eco/polarity/spares.py SPARE_NEAR=lowpower/spare_near.txt HOLD_ECO_SETTINGS=$(G28_SOURCE_DIR)/hold_eco.tcl

G28_SYNTH_PERIOD_PS := 857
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
