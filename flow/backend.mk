# =============================================================================
# backend.mk
# Partition stages from clock tree to hand-off views
# =============================================================================

# flow.mk comes first and gives the content keys, the partition's settings
# and the placement stamp. Each stage reads the database of the one before.

# -----------------------------------------------------------------------------
# Partition back-end keys
# -----------------------------------------------------------------------------
BACKEND_COMMON := $(addprefix $(FLOW_SCRIPTS)/,load_corners.tcl stage_report.tcl padding.tcl)
KLAYOUT        ?= klayout
STREAM_UTILS   := $(addprefix $(FLOW_HOME)/util/,generate_klayout_tech.py def2stream.py)

# With the global route's overflow the detailed router's violations fall
# slowly: 63,637 after its first pass, 38,726 after its fifth and 28,540
# after its eleventh, and passes from the fourth on take 28 minutes each on
# 8 threads (part-drt-02, part-drt-03). Spread at a density of 0.60, the
# router still halved its count on each of its last passes (31,206 /
# 13,927 / 15,149 / 5,096 / 2,821 in 34 minutes, part-drt-06), so it has
# up to twenty passes and stops earlier once clean. Its passes from the
# eleventh on take 5 to 12.5 minutes each on 12 threads with a few hundred
# violations, nearly all in the west band's strip, where few workers run at
# once: the stock sixty-four passes would have taken four to nine hours
# more (part-drt-17, stopped in its twenty-first pass at 261). The
# violations left put M3 gaps under the rule's 18 nm into the GDS, which
# 'make metal-space-part' measures (metal-space-01).
PART_DRT_END_ITER := 19

# route.tcl repairs the partition after global routing, inside an
# incremental route in the same session, so that the repaired nets are
# routed against every other net's demand and the clock nets keep their
# wires. A whole second route after repair lost the repair's hold
# (part-grt-23), and an incremental route in a stage of its own, which knew
# only the rerouted nets' demand, left 779 router violations in the west
# band (part-repair-02, part-drt-11). The hold margin is
# PART_GRT_HOLD_MARGIN ps.
PART_GRT_HOLD_MARGIN := 10

# The closing reroute of the repair moved nets that it had not touched, and
# setup went to -226.8 ps on the routes (part-grt-27), with no repair after
# it. The partition's grid is small enough to repair on the routes, so a
# second round repairs on the routes of the first.
PART_GRT_REPAIR_ROUNDS := 2

# Repair after the tree also buffers by wire length. A column's select net
# runs the west band's height from one buffer to about twenty AO22 and AO221
# inputs; it met its slew and capacitance limits at the driver, so repair
# never split it, and once routed it took 494 ps to its far load and set the
# worst setup path (-240.9 ps, part-finish-13). At global route a limit
# found 1,066 and then 491 routed nets still too long, and the second round's
# setup repair stopped on GRT-0228, an edge usage of 65535 in an incremental
# reroute (part-grt-30), so it applies after the tree only. At 50 um, half the
# band's height, it put 1,252 buffers in 1,038 nets (part-cts-09), most of
# them in the west band, where the router then left 2,341 violations after
# thirteen passes (part-drt-14). At 80 um it splits the nets that run most
# of the band's height, 271 of them by half-perimeter at placement, with 264
# buffers in 262 nets (part-cts-10).
PART_MAX_WIRE_LENGTH := 80

# Global routing stops the flow on overflow above this limit. After thirty
# iterations it leaves a few thousand overflows at the macro blocks' edges
# (part-grt-14), which the detailed router is left to clear.
PART_GRT_OVERFLOW_LIMIT := 6000

PART_CTS_KEY    := $(call content_key,$(FLOW_SCRIPTS)/cts.tcl $(BACKEND_COMMON),$(PART_PLACE_KEY) $(PART_MAX_WIRE_LENGTH))
PART_GRT_KEY    := $(call content_key,$(FLOW_SCRIPTS)/route.tcl,$(PART_CTS_KEY) $(PART_GRT_HOLD_MARGIN) \
	$(PART_GRT_OVERFLOW_LIMIT) $(PART_GRT_REPAIR_ROUNDS))
PART_ROUTE_KEY  := $(call content_key,$(FLOW_SCRIPTS)/route.tcl,$(PART_GRT_KEY) $(PART_DRT_END_ITER))
PART_FINISH_KEY := $(call content_key,$(FLOW_SCRIPTS)/finish.tcl $(STREAM_UTILS),$(PART_ROUTE_KEY))
PART_FINAL_VIEWS_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,views.tcl abstract_lef.tcl load.tcl),\
	$(PART_FINISH_KEY) $(PART_VIEW_CORNERS))

PART_CTS_VIEWS_KEY := $(call content_key,$(addprefix $(FLOW_SCRIPTS)/,views.tcl abstract_lef.tcl load.tcl),\
	$(PART_CTS_KEY) $(PART_VIEW_CORNERS))

PART_CTS_STAMP    := $(PART_DIR)/cts.$(PART_CTS_KEY).stamp
PART_CTS_VIEWS_STAMP := $(PART_DIR)/cts_views.$(PART_CTS_VIEWS_KEY).stamp
PART_GRT_STAMP    := $(PART_DIR)/grt.$(PART_GRT_KEY).stamp
PART_ROUTE_STAMP  := $(PART_DIR)/route.$(PART_ROUTE_KEY).stamp
PART_FINISH_STAMP := $(PART_DIR)/finish.$(PART_FINISH_KEY).stamp
PART_FINAL_VIEWS_STAMP := $(PART_DIR)/final_views.$(PART_FINAL_VIEWS_KEY).stamp

# Files that sign-off and the top read
PART_FINAL       := $(PART_DIR)/final
PART_FINAL_VIEWS := $(PART_FINAL)/views
PART_CTS_VIEWS   := $(PART_DIR)/cts_views

# One openroad stage: script, input database, output database, log.
openroad_stage = $(call run_logged,$(PART_ENV) IN_ODB=$(PART_DIR)/$(2) OUT_ODB=$(PART_DIR)/$(3) $(4) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/$(1),$(PART_DIR)/$(basename $(3)).log)

.PHONY: cts-part cts-views-part grt-part route-part finish-part views-part
cts-part:    $(PART_CTS_STAMP)
cts-views-part: $(PART_CTS_VIEWS_STAMP)
grt-part:    $(PART_GRT_STAMP)
route-part:  $(PART_ROUTE_STAMP)
finish-part: $(PART_FINISH_STAMP)
views-part:  $(PART_FINAL_VIEWS_STAMP)

# -----------------------------------------------------------------------------
# Clock tree, routing and fill
# -----------------------------------------------------------------------------
$(PART_CTS_STAMP): | $(PART_PLACE_STAMP)
	rm -f $(PART_DIR)/cts.*.stamp $(PART_DIR)/grt.*.stamp $(PART_DIR)/route.*.stamp \
		$(PART_DIR)/finish.*.stamp $(PART_DIR)/final_views.*.stamp
	$(call openroad_stage,cts.tcl,3_place.odb,4_cts.odb,REPAIR_MAX_WIRE_LENGTH=$(PART_MAX_WIRE_LENGTH))
	test -s $(PART_DIR)/4_cts.odb
	touch $@

$(PART_GRT_STAMP): | $(PART_CTS_STAMP)
	rm -f $(PART_DIR)/grt.*.stamp $(PART_DIR)/route.*.stamp $(PART_DIR)/finish.*.stamp \
		$(PART_DIR)/final_views.*.stamp
	$(call openroad_stage,route.tcl,4_cts.odb,5_1_global_route.odb,ROUTE_STEP=global GRT_OVERFLOW_LIMIT=$(PART_GRT_OVERFLOW_LIMIT) \
		GRT_HOLD_MARGIN=$(PART_GRT_HOLD_MARGIN) GRT_REPAIR_ROUNDS=$(PART_GRT_REPAIR_ROUNDS))
	test -s $(PART_DIR)/5_1_global_route.odb
	touch $@

$(PART_ROUTE_STAMP): | $(PART_GRT_STAMP)
	rm -f $(PART_DIR)/route.*.stamp $(PART_DIR)/finish.*.stamp $(PART_DIR)/final_views.*.stamp
	$(call openroad_stage,route.tcl,5_1_global_route.odb,5_route.odb,ROUTE_STEP=detailed DRT_END_ITER=$(PART_DRT_END_ITER))
	test -s $(PART_DIR)/5_route.odb
	touch $@

# The GDS is streamed from the DEF with the platform copy's layer map, and
# the cells stay instances. The technology file finds its LEFs relative to
# the DEF's folder. The bank macros have no layout and stay empty cells.
PART_GDS_FILES = $(wildcard $(PLATFORM_COPY)/gds/asap7sc7p5t_28_*_220121a.gds)

$(PART_FINISH_STAMP): | $(PART_ROUTE_STAMP)
	rm -f $(PART_DIR)/finish.*.stamp $(PART_DIR)/final_views.*.stamp
	$(call openroad_stage,finish.tcl,5_route.odb,6_final.odb)
	test -s $(PART_DIR)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_COPY)/KLayout/asap7.lyt --output $(PART_DIR)/6_final.lyt \
		--lef-files $$(grep '\.lef$$' $(PART_DIR)/libraries.txt) --reference-dir $(PART_DIR)
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz \
		-rd design_name=tsb_part -rd in_def=$(PART_DIR)/6_final.def \
		-rd in_files="$(PART_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(PART_DIR)/6_final.lyt -rd out_file=$(PART_DIR)/6_final.gds \
		-r $(FLOW_HOME)/util/def2stream.py,$(PART_DIR)/6_final_gds.log)
	test -s $(PART_DIR)/6_final.gds
	mkdir -p $(PART_FINAL)
	for kind in odb def v gds spef; do cp $(PART_DIR)/6_final.$$kind $(PART_FINAL)/tsb_part.$$kind || exit 1; done
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One session a corner, each with only that corner's Liberty loaded.
# Arguments: input database, view folder, extra settings.
define part_views
	mkdir -p $(2)
	for corner in $(PART_VIEW_CORNERS); do \
	  sed "s/_SS_/_$${corner}_/" $(PART_DIR)/libraries.txt > $(2)/libraries_$$corner.txt; \
	  $(call run_logged,$(PART_ENV) LIBRARY_LIST=$(2)/libraries_$$corner.txt VIEW_CORNER=$$corner \
	    VIEW_DIR=$(2) IN_ODB=$(PART_DIR)/$(1) $(3) \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/views.tcl,$(2)/views_$$corner.log) || exit 1; \
	  test -s $(2)/tsb_part_$$corner.lib || exit 1; \
	done
endef

# The top's clock tree and routing are balanced against the partition's
# clock tree database, so that the top need not wait for the partition's
# detailed route. Its insertion delay differs from the routed partition's,
# which flat timing and the top's whole run on the final views measure.
$(PART_CTS_VIEWS_STAMP): | $(PART_CTS_STAMP)
	rm -f $(PART_DIR)/cts_views.*.stamp
	$(call part_views,4_cts.odb,$(PART_CTS_VIEWS),VIEW_PARASITICS=placement)
	touch $@

$(PART_FINAL_VIEWS_STAMP): | $(PART_FINISH_STAMP)
	rm -f $(PART_DIR)/final_views.*.stamp
	$(call part_views,6_final.odb,$(PART_FINAL_VIEWS))
	test -s $(PART_FINAL_VIEWS)/tsb_part.lef
	cp $(PART_SDC) $(PART_FINAL_VIEWS)/tsb_part_func.sdc
	cp $(FLOW_ROOT)/constraints/tsb_part_shift.sdc $(PART_FINAL_VIEWS)/tsb_part_shift.sdc
	touch $@
