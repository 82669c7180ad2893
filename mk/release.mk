# One release run for 1.0, 1.1 and 1.2 at the release bars, from an empty build
#
# After the 1.0 flow, three chains run side by side: the 1.0 sign-off, the
# 1.1 ECO and its sign-off, and the 1.2 ECO and its sign-off once the 1.1
# database exists. Each chain's inner makes take the databases of the chains
# before it as given (-o), so that no two makes hash the same stage at once.
# The damaged-input runs of the own checks and of the view read-back follow
# each ECO's sign-off. Run it as make -j3 release.

RELEASE_FLAGS := SIGNOFF_FLAGS=--release
RELEASE_GIVEN_1_0 := -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds
RELEASE_GIVEN_1_1 := $(RELEASE_GIVEN_1_0) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds -o $(ECO_SRC)/patched.sha256

.PHONY: release release-flow release-1.0 release-eco-flow release-1.1 release-swapdone-flow release-1.2

release: release-1.0 release-1.1 release-1.2
	@echo "release: 1.0, 1.1 and 1.2 signed off, with the damaged-input runs on the 1.1 and 1.2 databases"

release-flow:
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
