# continuous integration
# Every step fails make on a miss. The sign-off command judges the design, the
# bench, its mutants and, from RTL freeze on, its coverage; the flow stops at
# placement, with its own gates, and the own checks that need no routed
# database run with their bad inputs.

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/shrimp_mrn.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)

.PHONY: ci ci-signoff ci-early ci-checks store-file-test

ci: ci-signoff kit-qa kit-qa-fault store-file-test ci-flow ci-checks ci-early
	@echo "ci: every step passed"

ci-signoff: kit
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci

store-file-test:
	$(MAKE) -f tests/store_file.mk

ci-checks: check-4state check-4state-cases check-gds-layers-cases check-floorplan-chain-case

ci-early: $(RUN_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early

# full sign-off
# rebuilds every result to GDS, then runs the sign-off command and the
# project's own checks. both run to the end, and make fails unless the verdict
# is SIGNOFF PASS and every own check passes.
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full
# --record here renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds
	@mkdir -p $(BUILD_DIR)/signoff
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD_DIR)/signoff/full.log; \
	verdict=$$(tail -n 1 $(BUILD_DIR)/signoff/full.log); \
	checks=passed; $(MAKE) -k checks || checks=failed; \
	echo "make signoff: $$verdict; own checks $$checks"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ $$checks = passed ]
