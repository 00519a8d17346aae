# continuous integration
# Every step fails make on a miss. The sign-off command judges the design, the
# bench, its mutants and, from RTL freeze on, its coverage; the flow stops at
# placement, with its own gates, and the own checks that need no routed
# database run with their bad inputs.

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/shrimp_mrn.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)

.PHONY: ci ci-parts ci-signoff ci-early ci-checks store-file-test

ci-signoff: kit
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci

store-file-test:
	$(MAKE) -f tests/store_file.mk

ci-checks: check-4state check-4state-cases check-gds-layers-cases check-floorplan-chain-case

ci-early: $(RUN_DIR)/3_3_spares.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_3_spares.odb -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early

# parts run side by side
# CI_THREADS splits into a sign-off lane, for the sign-off groups and later the
# early run, and a flow lane for the flow and the checks beside it. the early
# run's six timing sessions, two modes at three corners, run at once from six
# jobs on. each part is a make of its own with its log in build/ci, and what
# parts share is made once, by the part before, and passed on with make -o.
CI_THREADS ?= $(NUM_THREADS)
CI_SIGNOFF_JOBS ?= $(shell echo $$(( ($(CI_THREADS) + 1) / 2 )))
CI_FLOW_THREADS ?= $(shell echo $$(( $(CI_THREADS) > $(CI_SIGNOFF_JOBS) ? $(CI_THREADS) - $(CI_SIGNOFF_JOBS) : 1 )))
CI_EARLY_JOBS ?= $(CI_SIGNOFF_JOBS)
CI_JOBS ?= $(shell echo $$(( $(CI_FLOW_THREADS) + 1 )))
CI_LOG_DIR = $(BUILD_DIR)/ci
CI_START ?= $(shell date +%s)

ci_make = $(MAKE) --no-print-directory -o $(KIT_TARGET)
flow_make = $(ci_make) NUM_THREADS=$(CI_FLOW_THREADS)

# ci_part NAME,COMMAND
define ci_part
+@mkdir -p $(CI_LOG_DIR); start=$$(date +%s); \
{ $(2); } > $(CI_LOG_DIR)/$(1).log 2>&1; status=$$?; end=$$(date +%s); \
if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
echo "$(1) $$result $$((start - $(CI_START))) $$((end - $(CI_START)))" > $(CI_LOG_DIR)/$(1).time; \
echo "== $(1): $$result in $$((end - start)) s, log $(CI_LOG_DIR)/$(1).log"; \
cat $(CI_LOG_DIR)/$(1).log; \
if [ $$status -ne 0 ]; then echo "== $(1): FAILED, see the log above"; exit 1; fi
endef

ci-part/signoff: kit
	$(call ci_part,signoff,$(ci_make) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) ci-signoff)

ci-part/kit-qa: kit
	$(call ci_part,kit-qa,$(ci_make) kit-qa kit-qa-fault)

ci-part/store-file: | kit
	$(call ci_part,store-file,$(MAKE) --no-print-directory store-file-test)

ci-part/four-state: | kit
	$(call ci_part,four-state,$(ci_make) check-4state check-4state-cases)

ci-part/gds-cases: | kit
	$(call ci_part,gds-cases,$(ci_make) check-gds-layers-cases)

ci-part/synth: kit
	$(call ci_part,synth,$(flow_make) synth)

ci-part/place: ci-part/synth
	$(call ci_part,place,$(flow_make) -o $(RUN_DIR)/1_synth.v place)

ci-part/flow-cases: ci-part/synth
	$(call ci_part,flow-cases,$(flow_make) -o $(RUN_DIR)/1_synth.v check-flow-cases)

ci-part/floorplan: ci-part/place
	$(call ci_part,floorplan,$(flow_make) -o $(RUN_DIR)/3_place.odb check-floorplan check-floorplan-cases check-floorplan-chain-case)

# the checks do not name the database that they read, so it is made first
ci-part/spares: ci-part/place
	$(call ci_part,spares,$(flow_make) -o $(RUN_DIR)/3_place.odb spares && \
	  $(flow_make) -o $(RUN_DIR)/3_3_spares.odb check-spares check-spares-cases check-floorplan-spare-case \
	  SPARES_DB=$(RUN_DIR)/3_3_spares.odb SPARES_CHAIN_LIST=$(RUN_DIR)/scan_chains.txt)

ci-part/early: ci-part/spares
	$(call ci_part,early,$(ci_make) SIGNOFF_JOBS=$(CI_EARLY_JOBS) -o $(RUN_DIR)/3_3_spares.odb ci-early)

# the kit comes first, then the parts in this order: the flow and the
# sign-off groups take longest
CI_PARTS = synth signoff place spares early floorplan flow-cases store-file four-state kit-qa gds-cases

.PHONY: $(addprefix ci-part/,$(CI_PARTS))
ci-parts: $(addprefix ci-part/,$(CI_PARTS))

ci:
	@rm -rf $(CI_LOG_DIR)
	+@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=recurse ci-parts CI_START=$$start; status=$$?; \
	echo "ci: $(CI_THREADS) threads: sign-off groups $(CI_SIGNOFF_JOBS), flow $(CI_FLOW_THREADS), early run $(CI_EARLY_JOBS); $(CI_JOBS) make jobs"; \
	printf '%-12s %-7s %8s %8s %8s\n' part result start_s end_s took_s; \
	sort -n -k 3 $(CI_LOG_DIR)/*.time | while read part result begin end; do \
	  printf '%-12s %-7s %8s %8s %8s\n' $$part $$result $$begin $$end $$((end - begin)); done; \
	passed=$$(cat $(CI_LOG_DIR)/*.time | grep -c ' passed '); \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$(( $(words $(CI_PARTS)) - passed )) failed"; \
	[ $$status -eq 0 ] && [ $$passed -eq $(words $(CI_PARTS)) ]

# full sign-off
# rebuilds every result to GDS, then runs the sign-off command and the
# project's own checks. both run to the end, and make fails unless the
# verdict is SIGNOFF PASS and every own check passes.
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full
# --record here renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

# the views come first, since the sign-off compares the committed ones with them
.PHONY: signoff
signoff: gds views
	@mkdir -p $(BUILD_DIR)/signoff
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD_DIR)/signoff/full.log; \
	verdict=$$(tail -n 1 $(BUILD_DIR)/signoff/full.log); \
	checks=passed; $(MAKE) -k checks || checks=failed; \
	echo "make signoff: $$verdict; own checks $$checks"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac; [ $$checks = passed ]
