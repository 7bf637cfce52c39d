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
-include flow/backend_top.mk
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
	  -D part_views=$(patsubst $(FLOW_ROOT)/%,%,$(PART_VIEWS)) --out $(BUILD)/signoff/early_top

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS and views, the whole sign-off run
# of each (the partition first, since the top's levels check reads its run),
# and the project's own checks. Every step runs even when one before it
# fails, and the target fails if any did. Flat timing reads each level's
# extracted netlist and parasitics from its sign-off run. Each whole run
# writes its figures to runs/signoff.csv.
SIGNOFF_PART_OUT := $(BUILD)/signoff/tsb_part
SIGNOFF_TOP_OUT  := $(BUILD)/signoff/tsb_top
SIGNOFF_STEPS    := views-part signoff-part vt-part check-floorplan-part scan-sim-part metal-space-part \
                    views-top signoff-top vt-top check-floorplan-top scan-sim-top \
                    reset-sim check-withdrawn coverage flat-timing-routed clock-slew-routed

.PHONY: signoff signoff-part signoff-top flat-timing-routed clock-slew-routed

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "=== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

signoff-part: views-part
	$(SIGNOFF) run signoff/tsb_part.toml -j $(THREADS) --record --out $(SIGNOFF_PART_OUT)

# The top's run gets four cores: run alone, its routing check held 18.4 GB
# and lvs 17.2 GB, and the machine has 47 GB (top-signoff-06). On two cores
# the whole run stayed within 15 GB, but its drc was still running when it
# was stopped after 75 minutes (top-signoff-07).
SIGNOFF_TOP_JOBS ?= 4

signoff-top: views-top
	$(SIGNOFF) run signoff/tsb_top.toml -j $(SIGNOFF_TOP_JOBS) --record --out $(SIGNOFF_TOP_OUT)

SIGNOFF_FLAT = FLAT_PART_V=$(abspath $(SIGNOFF_PART_OUT))/layout/final.v \
	FLAT_PART_SPEF=$(abspath $(SIGNOFF_PART_OUT))/parasitics/{corner}.spef \
	FLAT_TOP_V=$(abspath $(SIGNOFF_TOP_OUT))/layout/final.v \
	FLAT_TOP_SPEF=$(abspath $(SIGNOFF_TOP_OUT))/parasitics/{corner}.spef

flat-timing-routed:
	$(MAKE) --no-print-directory flat-timing $(SIGNOFF_FLAT)

# Both checks run even when the first fails.
clock-slew-routed:
	$(MAKE) -k --no-print-directory clock-slew clock-slew-part $(SIGNOFF_FLAT)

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
