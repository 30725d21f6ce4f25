# protocol models, run from the repository root

MURPHI_MK := $(lastword $(MAKEFILE_LIST))
MURPHI_DIR := model/murphi
MURPHI_OUT := build/murphi
MURPHI_MODELS := messages pipeline
MURPHI_CASES := $(patsubst tests/cases/murphi_%.patch,%,$(wildcard tests/cases/murphi_*.patch))

RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_TIMEOUT := 300
MURPHI_RUMUR_FLAGS := --threads 2 --value-type int32_t --deadlock-detection stuttering --colour off
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-cases $(MURPHI_MODELS:%=murphi-%) $(MURPHI_CASES:%=murphi-case-%)

model: $(MURPHI_MODELS:%=murphi-%)

# one model at a time, so the two verifier threads are the whole load
murphi-pipeline: | murphi-messages

$(MURPHI_MODELS:%=murphi-%): murphi-%: $(MURPHI_DIR)/%.m
	@mkdir -p $(MURPHI_OUT)
	$(RUMUR) $(MURPHI_RUMUR_FLAGS) --output $(MURPHI_OUT)/$*.c $<
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states' $(MURPHI_OUT)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, over $(MURPHI_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_OUT)/$*.log; then \
	  echo "$*: FAIL, see $(MURPHI_OUT)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS"

# every broken variant in tests/cases must be caught with its own message
model-cases:
	@for name in $(MURPHI_CASES); do \
	  $(MAKE) --no-print-directory -f $(MURPHI_MK) murphi-case-$$name || exit 1; \
	done

$(MURPHI_CASES:%=murphi-case-%): murphi-case-%: tests/cases/murphi_%.patch
	@mkdir -p $(MURPHI_OUT)/cases
	@model=$$(echo $* | cut -d_ -f1); \
	expect=$$(sed -n 's/^expect: //p' $<); \
	if [ -z "$$expect" ]; then echo "$*: FAIL, no expect line in $<"; exit 1; fi; \
	cp $(MURPHI_DIR)/$$model.m $(MURPHI_OUT)/cases/$*.m; \
	patch --quiet --no-backup-if-mismatch $(MURPHI_OUT)/cases/$*.m $< || { echo "$*: FAIL, patch does not apply"; exit 1; }; \
	$(RUMUR) $(MURPHI_RUMUR_FLAGS) --output $(MURPHI_OUT)/cases/$*.c $(MURPHI_OUT)/cases/$*.m || exit 1; \
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_OUT)/cases/$* $(MURPHI_OUT)/cases/$*.c -lpthread || exit 1; \
	status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/cases/$* > $(MURPHI_OUT)/cases/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(MURPHI_OUT)/cases/$*.log; then \
	  echo "$*: FAIL, not caught as \"$$expect\" (exit $$status), see $(MURPHI_OUT)/cases/$*.log"; exit 1; \
	fi; \
	echo "$*: caught, $$expect"
