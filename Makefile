# =============================================================================
# Makefile
# Build, test and sign-off targets of Puelo-TSB
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
PYTHON  ?= python3

export BUILD THREADS

.PHONY: all ci ci-steps lock function-top function-part bench-eight-banks early-part \
        early-top model clean

all: place-part

-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include tb/coverage.mk

# -----------------------------------------------------------------------------
# Function: lock, design description, testbench and mutants
# -----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants

lock:
	$(SIGNOFF) lock

function-top:
	$(SIGNOFF) run signoff/tsb_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_top

function-part:
	$(SIGNOFF) run signoff/tsb_part.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_part

bench-eight-banks:
	bash tests/bench_eight_banks.sh

# -----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# -----------------------------------------------------------------------------
early-part: place-part
	$(SIGNOFF) run signoff/tsb_part.toml -j $(THREADS) --early $(PART_PLACED_ODB) \
	  --out $(BUILD)/signoff/early_part

early-top: synth-top
	$(SIGNOFF) run signoff/tsb_top.toml -j $(THREADS) --early $(TOP_SYNTH_V) \
	  --out $(BUILD)/signoff/early_top

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# .ci/run calls each of these in turn and counts the results.
CI_STEPS := lock function-top function-part model-test test-scripts bench-eight-banks \
            reset-sim coverage test-coverage test-timing-checks place-part check-floorplan-part scan-sim-part test-own-checks \
            early-part early-top

ci-steps:
	@echo $(CI_STEPS)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
