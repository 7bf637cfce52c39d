# =============================================================================
# coverage.mk
# Line and branch coverage of the RTL from the bench
# =============================================================================

COVERAGE_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COVERAGE_BUILD     := $(abspath $(or $(BUILD),$(COVERAGE_ROOT)/build))/coverage
COVERAGE_THRESHOLD ?= 90
COVERAGE_THREADS   ?= $(or $(THREADS),2)
PYTHON             ?= python3

.PHONY: coverage test-coverage

coverage:
	cd $(COVERAGE_ROOT) && $(PYTHON) scripts/coverage.py --work $(COVERAGE_BUILD) \
	  --threshold $(COVERAGE_THRESHOLD) --threads $(COVERAGE_THREADS)

# expect_failure comes from flow/flow.mk, which the Makefile includes first.
test-coverage:
	mkdir -p $(COVERAGE_BUILD)/tests
	cd $(COVERAGE_ROOT) && $(call expect_failure,$(PYTHON) scripts/coverage.py \
	  --data tests/cases/coverage/low_coverage.dat --threshold 90,\
	  $(COVERAGE_BUILD)/tests/low_coverage.log,FAIL line coverage 33.6% below 90%)
