# Unit test of the store file at the smallest, planned and largest depth.
# Run from the repository root: make -f tests/store_file.mk

BUILD_DIR ?= build/store_file_tb
DEPTHS := 24 32 40
SOURCES := rtl/mrn_pkg.sv rtl/mrn_store_file.sv tests/store_file_tb.sv

.PHONY: all $(addprefix run-,$(DEPTHS))

all: $(addprefix run-,$(DEPTHS))

$(BUILD_DIR)/%/Vstore_file_tb: $(SOURCES)
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -GSTORE_DEPTH=$* \
	  --top-module store_file_tb -Mdir $(BUILD_DIR)/$* $(SOURCES) >$(BUILD_DIR)/build_$*.log 2>&1 \
	  || { cat $(BUILD_DIR)/build_$*.log; exit 1; }

$(addprefix run-,$(DEPTHS)): run-%: $(BUILD_DIR)/%/Vstore_file_tb
	$< +seed=$* | tee $(BUILD_DIR)/$*/run.log
	grep -qx "BENCH PASS" $(BUILD_DIR)/$*/run.log
	! grep -q "BENCH FAIL" $(BUILD_DIR)/$*/run.log
