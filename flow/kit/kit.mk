PYTHON_EXE ?= python3
KIT_DIR ?= build/kit
KIT_QA_DIR ?= build/kit_qa

.PHONY: kit kit-qa kit-qa-fault

kit: $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

$(KIT_DIR)/lef/asap7_tech_1x_201209.lef: flow/kit/setup_kit.py
	$(PYTHON_EXE) flow/kit/setup_kit.py $(KIT_DIR)

kit-qa: kit
	$(PYTHON_EXE) tests/kit_qa/check_kit.py $(KIT_DIR)

# each bad view must fail, and on its own check
kit-qa-fault: kit
	mkdir -p $(KIT_QA_DIR)
	$(PYTHON_EXE) tests/kit_qa/check_kit.py $(KIT_DIR) --tech-lef tests/cases/kit_qa/tech_m8.lef > $(KIT_QA_DIR)/tech_m8.log; test $$? -eq 1
	grep '^FAIL lef-removed' $(KIT_QA_DIR)/tech_m8.log
	$(PYTHON_EXE) tests/kit_qa/check_kit.py $(KIT_DIR) --tracks tests/cases/kit_qa/tracks_m8.tcl > $(KIT_QA_DIR)/tracks_m8.log; test $$? -eq 1
	grep '^FAIL tracks' $(KIT_QA_DIR)/tracks_m8.log
	$(PYTHON_EXE) tests/kit_qa/check_kit.py $(KIT_DIR) --rcx tests/cases/kit_qa/rcx_m8.rules > $(KIT_QA_DIR)/rcx_m8.log; test $$? -eq 1
	grep '^FAIL rcx' $(KIT_QA_DIR)/rcx_m8.log
