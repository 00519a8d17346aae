MODEL_DIR := model/murphi
MODEL_BUILD := build/model_check
MODEL_NAMES := pairing_messages training_pipeline
MODEL_FAULTS := $(patsubst $(MODEL_DIR)/faults/%.patch,%,$(wildcard $(MODEL_DIR)/faults/*/*.patch))
MODEL_TIMEOUT := 300

RUMUR ?= rumur
# 0 lets the verifier take every hardware thread
MODEL_THREADS ?= 0
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-fault
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(addprefix model-run/,$(MODEL_NAMES))

model-fault: $(addprefix model-fault/,$(MODEL_FAULTS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that times out or reports an error fails the target
model-run/%: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$*.log | tail -n 40; \
	if [ $$status -eq 124 ]; then echo "model $*: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL"; exit 1; fi; \
	echo "model $*: PASS"

# each fault variant must fail, and with the error that its patch names
model-fault/%: $(MODEL_DIR)/faults/%.patch
	@mkdir -p $(MODEL_BUILD)/fault
	@name=$(subst /,.,$*); model=$(firstword $(subst /, ,$*)); \
	out=$(MODEL_BUILD)/fault/$$name; \
	expect=$$(sed -n 's/^Expect: //p' $<); \
	patch --quiet --output=- $(MODEL_DIR)/$$model.m $< > $$out.m || exit 1; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$out.c $$out.m || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$out.bin $$out.c -lpthread || exit 1; \
	status=0; timeout $(MODEL_TIMEOUT) $$out.bin > $$out.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$$expect" $$out.log; then \
	  echo "fault $*: fails as expected ($$expect)"; \
	else \
	  echo "fault $*: expected \"$$expect\", exit $$status"; exit 1; \
	fi
