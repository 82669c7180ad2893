# One release run for 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 at the release bars,
# from an empty build
#
# The patched sources are made first. The 1.0 and 2.0 flows then run side by
# side, and the 2.1 and 3.0 flows start together when the 2.0 flow ends, so
# that no more than two flows share the cores. After the 1.0 flow, three
# chains follow: the 1.0 sign-off, the 1.1 ECO and its sign-off, and the 1.2
# ECO and its sign-off once the 1.1 database exists. The 2.0 sign-off waits
# for the 1.2 database, the 2.1 sign-off for the 2.0 database and the 3.0
# sign-off for the 2.1 database, which their frozen tables read. Each
# chain's inner makes take the databases and sources of the chains before it
# as given (-o), so that no two makes hash the same stage at once. The
# damaged-input runs of the own checks and of the view read-back follow each
# sign-off after 1.0. Run it as make -j4 release.

RELEASE_FLAGS := SIGNOFF_FLAGS=--release
RELEASE_GIVEN_1_0 := -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds
RELEASE_GIVEN_1_1 := $(RELEASE_GIVEN_1_0) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds -o $(ECO_SRC)/patched.sha256
RELEASE_GIVEN_SOURCES := -o build/eco/polarity/src/patched.sha256 -o build/eco/swapdone/src/patched.sha256
RELEASE_GIVEN_1_2 := $(RELEASE_GIVEN_1_1) -o build/eco/swapdone/final.odb -o build/eco/swapdone/final.gds \
  -o build/eco/swapdone/src/patched.sha256
RELEASE_GIVEN_2_0 := $(RELEASE_GIVEN_1_2) -o build/lowpower/flow/final.odb -o build/lowpower/flow/final.gds \
  -o build/lowpower/src/patched.sha256
RELEASE_GIVEN_2_1 := $(RELEASE_GIVEN_2_0) -o build/grade28/flow/final.odb -o build/grade28/flow/final.gds \
  -o build/grade28/src/patched.sha256

.PHONY: release release-sources release-flow release-1.0 release-eco-flow release-1.1 release-swapdone-flow release-1.2 \
  release-lowpower-flow release-2.0 release-grade28-flow release-2.1-signoff release-2.1 release-h58-flow \
  release-3.0-signoff release-3.0

release: release-1.0 release-1.1 release-1.2 release-2.0 release-2.1 release-3.0
	@echo "release: 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 signed off, with the damaged-input runs on the 1.1 to 3.0 databases"

# The measurement's copies of the sequential libraries are made here, since
# the 2.1 and 3.0 closure reports read them side by side.
release-sources:
	$(MAKE) --no-print-directory swapdone-source lowpower-source grade28-source grade28-cases $(G28C_SEQ_LIBS)

release-flow: release-sources
	$(MAKE) --no-print-directory flow

release-1.0: release-flow
	$(MAKE) --no-print-directory signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_1_0)

release-eco-flow: release-flow
	$(MAKE) --no-print-directory eco-flow $(RELEASE_GIVEN_1_0)

release-1.1: release-eco-flow
	$(MAKE) --no-print-directory eco-signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_1_1)
	$(MAKE) --no-print-directory eco-checks-faults $(RELEASE_GIVEN_1_1)
	$(MAKE) --no-print-directory eco-views-check-faults $(RELEASE_GIVEN_1_1)

release-swapdone-flow: release-eco-flow
	$(MAKE) --no-print-directory swapdone-flow $(RELEASE_GIVEN_1_1)

release-1.2: release-swapdone-flow
	$(MAKE) --no-print-directory swapdone-signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_1_1)
	$(MAKE) --no-print-directory swapdone-checks-faults $(RELEASE_GIVEN_1_1)
	$(MAKE) --no-print-directory swapdone-views-check-faults $(RELEASE_GIVEN_1_1)

release-lowpower-flow: release-sources
	$(MAKE) --no-print-directory lowpower-flow $(RELEASE_GIVEN_SOURCES)

release-2.0: release-lowpower-flow release-swapdone-flow
	$(MAKE) --no-print-directory lowpower-signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_1_2)
	$(MAKE) --no-print-directory lowpower-checks-faults $(RELEASE_GIVEN_1_2)
	$(MAKE) --no-print-directory lowpower-views-check-faults $(RELEASE_GIVEN_1_2)
	$(MAKE) --no-print-directory lowpower-own-faults $(RELEASE_GIVEN_1_2)

release-grade28-flow: release-lowpower-flow
	$(MAKE) --no-print-directory grade28-flow $(RELEASE_GIVEN_SOURCES) -o build/lowpower/src/patched.sha256 \
	  -o build/grade28/src/patched.sha256

# The 2.1 sign-off starts once both flows are done, beside the 2.0 chain.
# Its damaged-input runs wait for 2.0's, since both build fault copies of
# the same sources.
release-2.1-signoff: release-grade28-flow
	$(MAKE) --no-print-directory grade28-signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_2_0)

release-2.1: release-2.1-signoff release-2.0
	$(MAKE) --no-print-directory grade28-checks-faults $(RELEASE_GIVEN_2_0)
	$(MAKE) --no-print-directory grade28-views-check-faults $(RELEASE_GIVEN_2_0)
	$(MAKE) --no-print-directory grade28-own-faults $(RELEASE_GIVEN_2_0)

# The 3.0 flow runs beside the 2.1 flow, and its sign-off starts once both
# are done. Its damaged-input runs wait for 2.1's.
release-h58-flow: release-lowpower-flow
	$(MAKE) --no-print-directory h58-flow $(RELEASE_GIVEN_SOURCES) -o build/lowpower/src/patched.sha256 \
	  -o build/grade28/src/patched.sha256

release-3.0-signoff: release-h58-flow release-grade28-flow
	$(MAKE) --no-print-directory h58-signoff $(RELEASE_FLAGS) $(RELEASE_GIVEN_2_1) -o build/h58/flow/final.odb \
	  -o build/h58/flow/final.gds

release-3.0: release-3.0-signoff release-2.1
	$(MAKE) --no-print-directory h58-checks-faults $(RELEASE_GIVEN_2_1) -o build/h58/flow/final.odb
	$(MAKE) --no-print-directory h58-views-check-faults $(RELEASE_GIVEN_2_1) -o build/h58/flow/final.odb
	$(MAKE) --no-print-directory h58-own-faults $(RELEASE_GIVEN_2_1) -o build/h58/flow/final.odb
