# Sign-off runs and the CI sequence

SIGNOFF_CONFIG := signoff/txdsp.toml
SIGNOFF_JOBS ?= 4
# Extra flags for the whole run, such as --record or --release
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: ci ci-function ci-early signoff signoff-run signoff-function signoff-early

# The finished layout and its hand-off views, every check on them, the
# project's own checks and the read-back of the views. With -k each runs
# even when another fails, and the target fails if any did. The own checks
# start after the sign-off command, whose parasitics they read: under a
# parallel make they had started beside it (run release-2.0-a). The whole run
# compares the committed views with the rebuilt ones, so the views are built
# first, three corners side by side.
VIEW_JOBS ?= 3

signoff: flow
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views NUM_THREADS=4
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k floorplan-check checks views-check || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/txdsp

# Design and bench on the RTL alone
signoff-function:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-function

# Constraints and taps on the placed database
signoff-early: flow-ci
	$(SIGNOFF) --early $(FLOW_PLACED_ODB)

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

ci-early:
	$(SIGNOFF) --early $(FLOW_PLACED_ODB)

# Each step runs even when an earlier one fails, and the last line counts them.
# CI takes the function checks of the newest RTL (2.1's, which 3.0 shares)
# and the 3.0 flow to placement. The released releases' function checks and
# flows run in their sign-off targets and the release run.
CI_STEPS := h58-function h58-place h58-early h58-placed-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
