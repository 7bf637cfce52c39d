# =============================================================================
# checks.mk
# Reset and scan simulations, the Vt mix check and the M3 spacing check
# =============================================================================

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_FLOW     := $(abspath $(or $(BUILD),$(CHECKS_ROOT)/build))/flow
CHECKS_BUILD    := $(abspath $(or $(BUILD),$(CHECKS_ROOT)/build))/checks
CHECKS_PART_ODB := $(CHECKS_FLOW)/tsb_part/3_place.odb
CHECKS_TOP_ODB  := $(CHECKS_FLOW)/tsb_top/3_place.odb
PYTHON          ?= python3

.PHONY: reset-sim scan-sim-part scan-sim-top vt-part vt-top test-own-checks

# -----------------------------------------------------------------------------
# Four-state reset of the RTL
# -----------------------------------------------------------------------------
reset-sim:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_sim.py --work $(CHECKS_BUILD)/reset_sim

# -----------------------------------------------------------------------------
# Scan shift of the placed levels
# -----------------------------------------------------------------------------
scan-sim-part: place-part
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_sim.py --odb $(CHECKS_PART_ODB) --top tsb_part \
	  --chains 8 --work $(CHECKS_BUILD)/scan_part

# The partitions stand in as shift registers of their own traced lengths.
scan-sim-top: place-part place-top
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_sim.py --odb $(CHECKS_TOP_ODB) --top tsb_top \
	  --chains 12 --black-box tsb_part --black-box-odb $(CHECKS_PART_ODB) --black-box-chains 8 \
	  --work $(CHECKS_BUILD)/scan_top

# -----------------------------------------------------------------------------
# Vt mix of the final netlists
# -----------------------------------------------------------------------------
# Each level's whole sign-off run writes the netlist read here (SIGNOFF_PART_OUT
# and SIGNOFF_TOP_OUT in the Makefile), and a missing netlist fails the check.
VT_MAX_SLVT_PCT ?= 35
VT_PART_V       ?= $(abspath $(SIGNOFF_PART_OUT))/layout/final.v
VT_TOP_V        ?= $(abspath $(SIGNOFF_TOP_OUT))/layout/final.v

vt-part:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_vt.py --max-slvt-pct $(VT_MAX_SLVT_PCT) $(VT_PART_V)

vt-top:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_vt.py --max-slvt-pct $(VT_MAX_SLVT_PCT) $(VT_TOP_V)

# -----------------------------------------------------------------------------
# M3 spacing of the partition's GDS, read whole
# -----------------------------------------------------------------------------
# Every M3 gap of the finished partition against the rule's 18 nm (M3.S.1),
# short edges included. Sign-off's drc reads only some windows of a die this
# size, and its deck leaves out gaps at edges under 36 nm long.
METAL_SPACE_PART_GDS ?= $(CHECKS_FLOW)/tsb_part/final/tsb_part.gds

.PHONY: metal-space-part
metal-space-part: finish-part
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_metal_space.py --gds $(METAL_SPACE_PART_GDS) \
	  --top tsb_part --layer 30/0 --name M3.S.1 --min-nm 18 --report $(CHECKS_BUILD)/metal_space_part.txt

# -----------------------------------------------------------------------------
# Each check rejects a bad input
# -----------------------------------------------------------------------------
# expect_failure comes from flow/flow.mk, which the Makefile includes first.
test-own-checks: place-part
	mkdir -p $(CHECKS_BUILD)/tests
	cd $(CHECKS_ROOT) && $(call expect_failure,$(PYTHON) scripts/reset_sim.py --self-test \
	  --work $(CHECKS_BUILD)/reset_sim,$(CHECKS_BUILD)/tests/reset_sim.log,FAIL ret_credit\[0\] is x)
	cd $(CHECKS_ROOT) && $(call expect_failure,$(PYTHON) scripts/scan_sim.py --self-test \
	  --odb $(CHECKS_PART_ODB) --top tsb_part --chains 8 --work $(CHECKS_BUILD)/scan_part_self_test,\
	  $(CHECKS_BUILD)/tests/scan_sim.log,before the chain is full)
