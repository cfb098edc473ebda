SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: test model signoff signoff-bank signoff-top ci-lock ci-function-bank ci-function-top \
	ci-early-bank ci-early-top ci-xcheck

# LANDING CHECKS
CI_STEPS = ci-lock ci-function-top ci-function-bank ci-bank-place ci-equivalence ci-floorplan floorplan-check-bad \
	ci-early-bank ci-top-synth ci-early-top ci-xcheck

test:
	scripts/run_steps.sh $(CI_STEPS)

ci-lock:
	$(SIGNOFF) lock

ci-function-top:
	$(SIGNOFF) run signoff/journal.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-journal

ci-function-bank:
	$(SIGNOFF) run signoff/journal_bank.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-journal_bank

CI_FUNCTION_CHECKS = lock,design,bench

ci-early-bank: build/journal_bank/3_place.def
	$(SIGNOFF) run signoff/journal_bank.toml --early build/journal_bank/3_place.def -j $(SIGNOFF_CORES)

ci-early-top: $(journal_NETLIST)
	$(SIGNOFF) run signoff/journal.toml --early $(journal_NETLIST) -j $(SIGNOFF_CORES)

build/journal_bank/3_place.def: build/journal_bank/3_place.odb

# MODEL CHECKING
# Not part of CI. Each verifier must end on "No error found" within five
# minutes, and a missing rumur (Debian package rumur) fails the target.

RUMUR ?= rumur
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODELS := ring index_pipeline

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 ./$< > $@.part 2>&1 || { grep -v "^	 thread" $@.part | tail -60; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep "states, " $@

include tools/simulation.mk

# FOUR-STATE RESET CHECK
# The second run skips the reset and must fail, so that the check is seen to catch unknown outputs.
ci-xcheck:
	$(call four_state,build/xcheck/good,) || { tail -5 build/xcheck/good/run.log; exit 1; }
	grep -F "xcheck PASS" build/xcheck/good/run.log
	! $(call four_state,build/xcheck/bad,+xcheck_skip_reset)
	grep -F "xcheck FAIL" build/xcheck/bad/run.log
