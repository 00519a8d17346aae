# mutants of the rtl lines that the eco patch changes
ECO_MUTANTS = python3 eco/mutants/mutate.py --source $(ECO_SRC) --design $(ECO_JSON) --patch eco/rsp_pair_disable.patch --frozen rtl \
  --list eco/mutants/mutants.txt --cell-model eco/mutants/clock_gate_cell.sv --jobs 4

.PHONY: eco1-mutants eco1-mutants-case

eco1-mutants: $(ECO_SRC)/applied
	@mkdir -p $(ECO_DIR)
	$(ECO_MUTANTS) --work $(ECO_DIR)/mutants 2>&1 | tee $(ECO_DIR)/mutants.log; exit $${PIPESTATUS[0]}

# the mutant that changes nothing must be reported as a survivor, and the check must fail on it
eco1-mutants-case: $(ECO_SRC)/applied
	@mkdir -p $(ECO_DIR)
	@$(ECO_MUTANTS) --cases --work $(ECO_DIR)/mutants_case > $(ECO_DIR)/mutants_case.log 2>&1; status=$$?; \
	cat $(ECO_DIR)/mutants_case.log; \
	if [ $$status -eq 1 ] && grep -q "^survived no_change:" $(ECO_DIR)/mutants_case.log; then \
	  echo "eco1-mutants-case: no_change reported as a survivor, and the check failed on it"; \
	else \
	  echo "eco1-mutants-case: the check did not report no_change as a survivor (exit status $$status)"; exit 1; \
	fi
