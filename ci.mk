# continuous integration
# Every step fails make on a miss. The sign-off command judges the design and
# bench; the flow stops at placement, with its own gates.

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/shrimp_mrn.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)

.PHONY: ci ci-signoff ci-early store-file-test

ci: ci-signoff kit-qa kit-qa-fault store-file-test ci-flow ci-early
	@echo "ci: every step passed"

ci-signoff: kit
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci

store-file-test:
	$(MAKE) -f tests/store_file.mk

ci-early: $(RUN_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early
