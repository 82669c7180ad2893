# One release run for 1.0, 1.1, 1.2 and 2.0 at the release bars, from an
# empty build
#
# The patched sources are made first. The 1.0 and 2.0 flows then run side by
# side. After the 1.0 flow, three chains follow: the 1.0 sign-off, the 1.1
# ECO and its sign-off, and the 1.2 ECO and its sign-off once the 1.1
# database exists. The 2.0 sign-off waits for the 1.2 database, which its
# frozen table reads. Each chain's inner makes take the databases and
# sources of the chains before it as given (-o), so that no two makes hash
# the same stage at once. The damaged-input runs of the own checks and of
# the view read-back follow each sign-off after 1.0. Run it as
# make -j4 release.

RELEASE_FLAGS := SIGNOFF_FLAGS=--release
RELEASE_GIVEN_1_0 := -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds
RELEASE_GIVEN_1_1 := $(RELEASE_GIVEN_1_0) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds -o $(ECO_SRC)/patched.sha256
RELEASE_GIVEN_SOURCES := -o build/eco/polarity/src/patched.sha256 -o build/eco/swapdone/src/patched.sha256
RELEASE_GIVEN_1_2 := $(RELEASE_GIVEN_1_1) -o build/eco/swapdone/final.odb -o build/eco/swapdone/final.gds \
  -o build/eco/swapdone/src/patched.sha256

.PHONY: release release-sources release-flow release-1.0 release-eco-flow release-1.1 release-swapdone-flow release-1.2 \
  release-lowpower-flow release-2.0

release: release-1.0 release-1.1 release-1.2 release-2.0
	@echo "release: 1.0, 1.1, 1.2 and 2.0 signed off, with the damaged-input runs on the 1.1, 1.2 and 2.0 databases"

release-sources:
	$(MAKE) --no-print-directory swapdone-source lowpower-source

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
