# =============================================================================
# flow.mk
# Implementation targets for the partition and the top
# =============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    := $(abspath $(or $(BUILD),$(FLOW_ROOT)/build))
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
PYTHON       ?= python3
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow

# Tool threads are pinned for every stage.
NUM_CORES := 4
export NUM_CORES

# Every stage that estimates parasitics estimates a level's clock wires on the
# layer that carries its clock tree (load.tcl, load_corners.tcl). The
# partition's tree is routed on M4 and M5. The top's is routed on M6 and M7
# (TOP_CLOCK_LAYERS, backend_top.mk); M5 has 1.6 times M6's resistance per
# micron.
PART_CLOCK_WIRE_LAYER := M5
TOP_CLOCK_WIRE_LAYER  := M6

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------
# File times are new in every checkout, so a stage is keyed on the contents of
# its inputs and on its settings. The key is part of the stamp's name, and a
# stage runs when no stamp of its current key exists. A missing input is named
# in the key and stops the stage that needs it.
missing_inputs = $(filter-out $(wildcard $(1)),$(1))
content_key    = $(shell (cat /dev/null $(wildcard $(1)); echo '$(2) $(call missing_inputs,$(1))') | sha256sum | cut -c1-16)
require_inputs = $(if $(call missing_inputs,$(1)),echo "missing flow input: $(call missing_inputs,$(1))" >&2; exit 1,true)

# A stage's log is printed in part when its tool fails.
run_logged = $(1) > $(2) 2>&1 || (tail -n 40 $(2); exit 1)

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------
KIT_PLATFORM   := $(FLOW_HOME)/platforms/asap7
PLATFORM_HOME  := $(BUILD_DIR)/platform
PLATFORM_COPY  := $(PLATFORM_HOME)/asap7
PLATFORM_KEY   := $(call content_key,$(FLOW_ROOT)/flow/setup_platform.py $(KIT_PLATFORM)/config.mk,$(KIT_PLATFORM))
PLATFORM_STAMP := $(PLATFORM_COPY)/platform.$(PLATFORM_KEY).stamp

.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP):
	$(PYTHON) $(FLOW_ROOT)/flow/setup_platform.py --source $(KIT_PLATFORM) --dest $(PLATFORM_COPY) --withdrawn 256x64
	touch $@

# -----------------------------------------------------------------------------
# Synthesis settings
# -----------------------------------------------------------------------------
# The platform's own list is repeated here because the command line replaces
# it. DFFHQx4 has no scan twin, so it is kept out of synthesis.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every flop is swapped for its scan twin after synthesis, of the same Vt.
SCAN_SWAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# -----------------------------------------------------------------------------
# Partition sources
# -----------------------------------------------------------------------------
PART_DIR    := $(BUILD_DIR)/flow/tsb_part
PART_RTL    ?= $(addprefix $(FLOW_ROOT)/rtl/,tsb_pkg.sv tsb_clock_gate.sv tsb_sram_128x64.sv \
               tsb_xbar_column.sv tsb_lsu_port.sv tsb_bank.sv tsb_part.sv)
PART_SDC    := $(FLOW_ROOT)/constraints/tsb_part_func.sdc
PART_CONFIG := $(FLOW_ROOT)/flow/tsb_part/config.mk

ORFS_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_DIR)/orfs \
	PLATFORM_HOME=$(PLATFORM_HOME) PROJECT_ROOT=$(FLOW_ROOT) \
	PART_RTL="$(PART_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES)
PART_RESULTS = $(PART_DIR)/orfs/results/asap7/tsb_part/base

# -----------------------------------------------------------------------------
# Partition stages
# -----------------------------------------------------------------------------
PART_SYNTH_KEY := $(call content_key,$(PART_RTL) $(PART_SDC) $(PART_CONFIG) \
	$(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_ROOT)/scripts/check_withdrawn.py,\
	$(PLATFORM_KEY) $(DONT_USE_CELLS) $(SCAN_SWAP) $(PART_CLOCK_WIRE_LAYER))
PART_FLOORPLAN_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl pins.tcl macros.tcl pdn.tcl) \
	$(FLOW_ROOT)/flow/tsb_part/settings.tcl,$(PART_SYNTH_KEY))
PART_PLACE_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,place.tcl padding.tcl scan_stitch.tcl scan_enable_tree.tcl report.tcl),$(PART_FLOORPLAN_KEY))

PART_SYNTH_STAMP     := $(PART_DIR)/synth.$(PART_SYNTH_KEY).stamp
PART_FLOORPLAN_STAMP := $(PART_DIR)/floorplan.$(PART_FLOORPLAN_KEY).stamp
PART_PLACE_STAMP     := $(PART_DIR)/place.$(PART_PLACE_KEY).stamp

# Settings for the team's own openroad stages.
PART_ENV = DESIGN_NAME=tsb_part LEVEL_DIR=$(FLOW_ROOT)/flow/tsb_part PLATFORM_DIR=$(PLATFORM_COPY) \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) RUN_DIR=$(PART_DIR) SDC_FILE=$(PART_SDC) \
	LIBRARY_LIST=$(PART_DIR)/libraries.txt SCAN_SWAP="$(SCAN_SWAP)" CLOCK_WIRE_LAYER=$(PART_CLOCK_WIRE_LAYER) \
	QT_QPA_PLATFORM=offscreen

.PHONY: synth-part floorplan-part place-part
synth-part:     $(PART_SYNTH_STAMP)
floorplan-part: $(PART_FLOORPLAN_STAMP)
place-part:     $(PART_PLACE_STAMP)

$(PART_SYNTH_STAMP): | $(PLATFORM_STAMP)
	@$(call require_inputs,$(PART_RTL))
	rm -f $(PART_DIR)/synth.*.stamp $(PART_DIR)/floorplan.*.stamp $(PART_DIR)/place.*.stamp
	mkdir -p $(PART_DIR)
	$(ORFS_PART) clean_synth > /dev/null
	$(call run_logged,$(ORFS_PART) synth,$(PART_DIR)/1_synth.log)
	$(ORFS_PART) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES \
		| sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | sed '/^$$/d' > $(PART_DIR)/libraries.txt
	$(PYTHON) $(FLOW_ROOT)/scripts/check_withdrawn.py $(PART_DIR)/libraries.txt $(PART_RESULTS)/1_2_yosys.v
	mkdir -p $(PART_DIR)/synth
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_DIR)/synth/tsb_part.v
	$(call run_logged,$(PART_ENV) IN_ODB=$(PART_RESULTS)/1_synth.odb OUT_ODB=$(PART_DIR)/1_synth.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/scan_swap.tcl,$(PART_DIR)/1_scan_swap.log)
	test -s $(PART_DIR)/1_synth.odb
	touch $@

$(PART_FLOORPLAN_STAMP): | $(PART_SYNTH_STAMP)
	rm -f $(PART_DIR)/floorplan.*.stamp $(PART_DIR)/place.*.stamp
	$(call run_logged,$(PART_ENV) IN_ODB=$(PART_DIR)/1_synth.odb OUT_ODB=$(PART_DIR)/2_floorplan.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/floorplan.tcl,$(PART_DIR)/2_floorplan.log)
	test -s $(PART_DIR)/2_floorplan.odb
	touch $@

$(PART_PLACE_STAMP): | $(PART_FLOORPLAN_STAMP)
	rm -f $(PART_DIR)/place.*.stamp
	$(call run_logged,$(PART_ENV) IN_ODB=$(PART_DIR)/2_floorplan.odb OUT_ODB=$(PART_DIR)/3_place.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/place.tcl,$(PART_DIR)/3_place.log)
	test -s $(PART_DIR)/3_place.odb
	touch $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The withdrawn check reads the library lists and netlists that the flow used.
# CHECK_FLOORPLAN_ARGS may hold --skip chains for a database from before the
# chains are stitched, and the check prints them as not checked.
CHECK_FLOORPLAN_ARGS ?=

.PHONY: check-withdrawn check-floorplan-part check-floorplan-top test-scripts
check-withdrawn: | $(PART_SYNTH_STAMP)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_withdrawn.py $(PART_DIR)/libraries.txt \
		$(PART_RESULTS)/1_2_yosys.v $(PART_DIR)/1_synth.v $(wildcard $(TOP_DIR)/libraries.txt $(TOP_DIR)/1_synth.v)

check-floorplan-part: | $(PART_PLACE_STAMP)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(PART_DIR)/3_place.json

check-floorplan-top: | $(TOP_PLACE_STAMP)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(TOP_DIR)/3_place.json

# Each check is run once on an input that it must reject.
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "expected a failure: $(1)"; exit 1; fi; \
	grep -q -- '$(3)' $(2) || { cat $(2); echo "expected '$(3)' in the output"; exit 1; }; \
	echo "rejected as expected: $(1)"

test-scripts:
	mkdir -p $(BUILD_DIR)/tests
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn/libraries.txt,\
		$(BUILD_DIR)/tests/withdrawn.log,FAIL tests/cases/withdrawn/bank_256x64.v:13)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/missing_macros.json,\
		$(BUILD_DIR)/tests/missing_macros.log,missing field .macros.)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/wrong_sides.json,\
		$(BUILD_DIR)/tests/wrong_sides.log,FAIL pin edges: bc_valid on the east edge)
	cd $(FLOW_ROOT) && $(PYTHON) scripts/check_vt.py tests/cases/vt/slvt_within.v
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_vt.py tests/cases/vt/slvt_over.v,\
		$(BUILD_DIR)/tests/vt_over.log,FAIL SLVT 40.0% of 10 cells is over the 35% limit)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_vt.py tests/cases/vt/unknown_vt.v,\
		$(BUILD_DIR)/tests/vt_unknown.log,FAIL INVx1_ASAP7_75t_SRAM: Vt unknown)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_vt.py tests/cases/vt/unnamed_instance.v,\
		$(BUILD_DIR)/tests/vt_unnamed.log,not parsed at line 13)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_vt.py tests/cases/vt/macros_only.v,\
		$(BUILD_DIR)/tests/vt_macros_only.log,holds no standard cell)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_vt.py tests/cases/vt/absent.v,\
		$(BUILD_DIR)/tests/vt_absent.log,FAIL tests/cases/vt/absent.v: can.t be read)
	cd $(FLOW_ROOT) && $(PYTHON) scripts/check_metal_space.py --shapes tests/cases/metal_space/clean.txt
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_metal_space.py \
		--shapes tests/cases/metal_space/short_edge_gaps.txt,\
		$(BUILD_DIR)/tests/metal_space.log,FAIL M3.S.1: 3 places with a gap under 18 nm)
	cd $(FLOW_ROOT) && $(PYTHON) scripts/check_metal_space.py --shapes tests/cases/metal_space/short_edge_gaps.txt \
		--write-gds $(BUILD_DIR)/tests/short_edge_gaps.gds
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_metal_space.py \
		--gds $(BUILD_DIR)/tests/short_edge_gaps.gds --top SHAPES --layer 30/0,\
		$(BUILD_DIR)/tests/metal_space_gds.log,FAIL M3.S.1: 3 places with a gap under 18 nm)
	cd $(FLOW_ROOT) && $(call expect_failure,$(PYTHON) scripts/check_metal_space.py \
		--shapes tests/cases/metal_space/absent.txt,\
		$(BUILD_DIR)/tests/metal_space_absent.log,FAIL M3.S.1: .* No such file)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The top is placed against the abstract and timing views of the placed
# partition until the routed partition exists. Each corner's view is written
# in a session of its own, with only that corner's Liberty loaded, because
# with several corners loaded every view gets the slow clock-to-output.
PART_VIEWS        := $(PART_DIR)/views
PART_VIEW_CORNERS := SS TT FF
PART_ABSTRACT_LEF := $(PART_VIEWS)/tsb_part.lef
PART_ABSTRACT_LIB := $(PART_VIEWS)/tsb_part_SS.lib
PART_ABSTRACT_KEY   := $(call content_key,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/abstract_lef.tcl,$(PART_PLACE_KEY) $(PART_VIEW_CORNERS))
PART_ABSTRACT_STAMP := $(PART_DIR)/abstract.$(PART_ABSTRACT_KEY).stamp

.PHONY: abstract-part
abstract-part: $(PART_ABSTRACT_STAMP)

$(PART_ABSTRACT_STAMP): | $(PART_PLACE_STAMP)
	rm -f $(PART_DIR)/abstract.*.stamp
	mkdir -p $(PART_VIEWS)
	for corner in $(PART_VIEW_CORNERS); do \
	  sed "s/_SS_/_$${corner}_/" $(PART_DIR)/libraries.txt > $(PART_VIEWS)/libraries_$$corner.txt; \
	  $(call run_logged,$(PART_ENV) LIBRARY_LIST=$(PART_VIEWS)/libraries_$$corner.txt VIEW_CORNER=$$corner \
	    VIEW_DIR=$(PART_VIEWS) IN_ODB=$(PART_DIR)/3_place.odb \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/abstract.tcl,$(PART_VIEWS)/abstract_$$corner.log) || exit 1; \
	  test -s $(PART_VIEWS)/tsb_part_$$corner.lib || exit 1; \
	done
	test -s $(PART_ABSTRACT_LEF)
	touch $@

# -----------------------------------------------------------------------------
# Top sources
# -----------------------------------------------------------------------------
# tsb_part is a black box: its modules are read but not elaborated, and the
# netlist is linked against the partition's abstract at the floorplan. So
# synthesis needs no partition view and runs beside the partition's flow.
TOP_DIR    := $(BUILD_DIR)/flow/tsb_top
TOP_RTL    ?= $(FLOW_ROOT)/rtl/tsb_pkg.sv \
              $(filter-out $(FLOW_ROOT)/rtl/tsb_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))
TOP_SDC    := $(FLOW_ROOT)/constraints/tsb_top_func.sdc
TOP_CONFIG := $(FLOW_ROOT)/flow/tsb_top/config.mk
TOP_SYNTH_V := $(TOP_DIR)/synth/tsb_top.v

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs \
	PLATFORM_HOME=$(PLATFORM_HOME) PROJECT_ROOT=$(FLOW_ROOT) \
	TOP_RTL="$(TOP_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES)
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/tsb_top/base

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
TOP_SYNTH_KEY := $(call content_key,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(FLOW_ROOT)/scripts/check_withdrawn.py,\
	$(PLATFORM_KEY) $(DONT_USE_CELLS))
TOP_FLOORPLAN_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,link.tcl scan_swap.tcl load.tcl floorplan.tcl \
	pins.tcl macros_top.tcl pdn.tcl) $(FLOW_ROOT)/flow/tsb_top/settings.tcl,\
	$(TOP_SYNTH_KEY) $(PART_ABSTRACT_KEY) $(SCAN_SWAP) $(TOP_CLOCK_WIRE_LAYER))
TOP_PLACE_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,place.tcl padding.tcl scan_stitch.tcl scan_enable_tree.tcl report.tcl),$(TOP_FLOORPLAN_KEY))

TOP_SYNTH_STAMP     := $(TOP_DIR)/synth.$(TOP_SYNTH_KEY).stamp
TOP_FLOORPLAN_STAMP := $(TOP_DIR)/floorplan.$(TOP_FLOORPLAN_KEY).stamp
TOP_PLACE_STAMP     := $(TOP_DIR)/place.$(TOP_PLACE_KEY).stamp

TOP_ENV = DESIGN_NAME=tsb_top LEVEL_DIR=$(FLOW_ROOT)/flow/tsb_top PLATFORM_DIR=$(PLATFORM_COPY) \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) RUN_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
	LIBRARY_LIST=$(TOP_DIR)/libraries.txt SCAN_SWAP="$(SCAN_SWAP)" CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
	QT_QPA_PLATFORM=offscreen

.PHONY: synth-top floorplan-top place-top
synth-top:     $(TOP_SYNTH_STAMP)
floorplan-top: $(TOP_FLOORPLAN_STAMP)
place-top:     $(TOP_PLACE_STAMP)

# Yosys writes the black box's parameters into the netlist, which the
# timer's reader rejects, so they are dropped. The partition is hardened at
# the same NUM_BANKS, so its ports match.
$(TOP_SYNTH_STAMP): | $(PLATFORM_STAMP)
	@$(call require_inputs,$(TOP_RTL))
	rm -f $(TOP_DIR)/synth.*.stamp $(TOP_DIR)/floorplan.*.stamp $(TOP_DIR)/place.*.stamp
	mkdir -p $(TOP_DIR)/synth
	$(ORFS_TOP) clean_synth > /dev/null
	$(call run_logged,$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v,$(TOP_DIR)/1_synth.log)
	$(ORFS_TOP) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES \
		| sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | sed '/^$$/d' > $(TOP_DIR)/libraries_synth.txt
	$(PYTHON) $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_DIR)/libraries_synth.txt $(TOP_RESULTS)/1_2_yosys.v
	perl -0pe 's/\btsb_part\s*#\(.*?\)\s*(u_part\d+)/tsb_part $$1/gs' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_SYNTH_V)
	test "$$(grep -c '^ *tsb_part u_part' $(TOP_SYNTH_V))" = 4
	touch $@

# The partition's abstract and slow view join the top's libraries here.
$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP) $(PART_ABSTRACT_STAMP)
	rm -f $(TOP_DIR)/floorplan.*.stamp $(TOP_DIR)/place.*.stamp
	(cat $(TOP_DIR)/libraries_synth.txt; echo $(PART_ABSTRACT_LEF); echo $(PART_ABSTRACT_LIB)) > $(TOP_DIR)/libraries.txt
	$(PYTHON) $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_DIR)/libraries.txt
	$(call run_logged,$(TOP_ENV) NETLIST=$(TOP_SYNTH_V) OUT_ODB=$(TOP_DIR)/1_link.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/link.tcl,$(TOP_DIR)/1_link.log)
	$(call run_logged,$(TOP_ENV) IN_ODB=$(TOP_DIR)/1_link.odb OUT_ODB=$(TOP_DIR)/1_synth.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/scan_swap.tcl,$(TOP_DIR)/1_scan_swap.log)
	$(call run_logged,$(TOP_ENV) IN_ODB=$(TOP_DIR)/1_synth.odb OUT_ODB=$(TOP_DIR)/2_floorplan.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)
	test -s $(TOP_DIR)/2_floorplan.odb
	touch $@

$(TOP_PLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_DIR)/place.*.stamp
	$(call run_logged,$(TOP_ENV) IN_ODB=$(TOP_DIR)/2_floorplan.odb OUT_ODB=$(TOP_DIR)/3_place.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/place.tcl,$(TOP_DIR)/3_place.log)
	test -s $(TOP_DIR)/3_place.odb
	touch $@


# -----------------------------------------------------------------------------
# Cell counts by unit
# -----------------------------------------------------------------------------
# A second synthesis of each level keeps every module, so that its statistics
# give the cells of each unit before flattening. The flow itself uses the
# flat netlist.
UNIT_SETTINGS = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: units-part units-top
units-part: | $(PLATFORM_STAMP)
	$(call run_logged,$(ORFS_PART) WORK_HOME=$(PART_DIR)/units $(UNIT_SETTINGS) \
		$(PART_DIR)/units/results/asap7/tsb_part/base/1_2_yosys.v,$(PART_DIR)/units.log)
	cat $(PART_DIR)/units/reports/asap7/tsb_part/base/synth_stat.txt

units-top: | $(PLATFORM_STAMP)
	$(call run_logged,$(ORFS_TOP) WORK_HOME=$(TOP_DIR)/units $(UNIT_SETTINGS) \
		$(TOP_DIR)/units/results/asap7/tsb_top/base/1_2_yosys.v,$(TOP_DIR)/units.log)
	cat $(TOP_DIR)/units/reports/asap7/tsb_top/base/synth_stat.txt

# -----------------------------------------------------------------------------
# Early sign-off inputs
# -----------------------------------------------------------------------------
# The partition is judged on its placed database and the top on its
# synthesized netlist. The top's run also reads the partition's views, so
# that paths into and out of the partition are judged too.
PART_PLACED_ODB := $(PART_DIR)/3_place.odb

early-top: | $(PART_ABSTRACT_STAMP)
