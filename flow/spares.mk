# spare cells
# the stage places the clusters between placement and the clock tree.
3_3_spares_INPUTS = flow/spares.tcl $(RUN_DIR)/3_place.odb
$(eval $(call openroad_stage,3_3_spares,spares))

.PHONY: spares spares-view check-spares check-spares-cases
spares: $(RUN_DIR)/3_3_spares.odb

# spare view
SPARE_VIEW = $(HANDOFF_DIR)/$(DESIGN)_spares.txt

$(SPARE_VIEW): $(RUN_DIR)/6_final.odb flow/spares_view.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_openroad,flow/spares_view.tcl,7_spares_view)
	@test -f $@

spares-view: $(SPARE_VIEW)
handoff: $(SPARE_VIEW)

# own check
# limits from the plan: about 40 clusters about 25 um apart
SPARES_DB ?= $(RUN_DIR)/6_final.odb
SPARES_CHAIN_LIST ?= $(RUN_DIR)/4_cts_scan_chains.txt
SPARE_CLUSTERS_MIN ?= 36
SPARE_SPACING_MIN ?= 20
SPARE_SPACING_MAX ?= 30
SPARE_CHECK_DIR = $(RUN_DIR)/checks/spares

# check_spares DATABASE CHAIN_LIST
check_spares = echo "set argv {-db $(1) -chains $(2) -cells {$(SPARE_CELLS)} -tie_low $(TIE_LOW_CELL) \
  -tie_high $(TIE_HIGH_CELL) -keep_out $(SPARE_KEEP_OUT) -clusters $(SPARE_CLUSTERS_MIN) \
  -spacing {$(SPARE_SPACING_MIN) $(SPARE_SPACING_MAX)}}; source tests/spares/check_spares.tcl" \
  | timeout 600 $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin

check-spares:
	@mkdir -p $(REPORT_DIR)
	$(call check_spares,$(SPARES_DB),$(SPARES_CHAIN_LIST)) 2>&1 | tee $(REPORT_DIR)/check_spares.txt

# each generator edits a copy of the database or of the chain list, and the
# check must refuse the copy for the fault that its first line names
SPARE_CASES = $(wildcard tests/cases/spares/*.tcl)

check-spares-cases:
	@mkdir -p $(REPORT_DIR) $(SPARE_CHECK_DIR)
	@$(foreach case,$(SPARE_CASES),name=$(basename $(notdir $(case))); \
	  expect=$$(sed -n 's/^# expect: //p' $(case)); report=$(REPORT_DIR)/check_spares_$$name.txt; \
	  echo "set argv {$(SPARES_DB) $(SPARES_CHAIN_LIST) $(SPARE_CHECK_DIR)/$$name.odb $(SPARE_CHECK_DIR)/$$name.txt}; \
	    source $(case)" | $(OPENROAD) -no_splash -no_init -exit /dev/stdin > $(SPARE_CHECK_DIR)/$$name.log 2>&1 \
	    || { echo "$(case) did not run, see $(SPARE_CHECK_DIR)/$$name.log"; exit 1; }; \
	  $(call check_spares,$(SPARE_CHECK_DIR)/$$name.odb,$(SPARE_CHECK_DIR)/$$name.txt) > $$report 2>&1 \
	    && { echo "$(case) passed the spare check"; exit 1; }; \
	  grep -q "^FAIL $$expect" $$report || { echo "$(case) was not refused for $$expect"; exit 1; }; \
	  echo "$(case) refused: $$(grep -m 1 "^FAIL $$expect" $$report)";)
