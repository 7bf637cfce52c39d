# =============================================================================
# backend_top.mk
# Top stages from clock tree to sign-off views
# =============================================================================

# flow.mk and backend.mk come first and give the content keys, the top's
# settings, its placement stamp and the partition's final stamp. Each stage
# reads the database of the one before.

# -----------------------------------------------------------------------------
# Top back-end keys
# -----------------------------------------------------------------------------
TOP_VIEW_CORNERS := SS TT FF

# The top's clock nets are routed on M6 and M7. On M4 to M7 the global
# router took the long nets of the gated branches round the vertical tracks
# that the buses fill near the partition column, and at global route they
# arrived up to 330 ps later than at placement, against 40 ps for the
# register tree: -423.5 ps setup and -170.2 ps hold at the slow corner. On
# M6 and M7, from the same tree: -354.4 ps and -51.9 ps (top-grt-06).
TOP_CLOCK_LAYERS := M6-M7

TOP_CTS_KEY    := $(call content_key,$(FLOW_SCRIPTS)/cts_top.tcl $(BACKEND_COMMON),$(TOP_PLACE_KEY) $(PART_CTS_VIEWS_KEY) \
	$(TOP_CLOCK_LAYERS) $(TOP_CLOCK_WIRE_LAYER))
# Global routing keeps back more of M2 and M3, where pin access crowds, and
# less of M4 to M7. With a quarter kept back on every layer the placed
# database overflowed by 237,029 after two iterations; with these, by 27,801
# after ten (top-place-05). Each iteration takes about three minutes here, so
# they are bounded, and the overflow left goes to the detailed router. Its
# first pass took 20 minutes and left 37,105 violations (top-drt-05). Four
# passes left 1,180, the fourth taking 4.4 minutes (top-drt-06), so it now
# has twelve; the violations left are counted in the stage's log and in
# sign-off. The router held 36.9 GB in its first pass on 10 threads, and
# 21.8 GB a tenth into it on 5 threads against 22.8 GB on 10: its memory
# grows with the routes, not the threads, so it needs the machine to itself.
TOP_GRT_ADJUSTMENTS    := M2 0.3 M3 0.25 M4-M7 0.1
TOP_GRT_ITERATIONS     := 10
TOP_GRT_OVERFLOW_LIMIT := 40000
TOP_DRT_END_ITER       := 11

# The top is repaired after global routing with its overflow left, inside an
# incremental route in the same session (see route.tcl). Without the repair
# the 11 overflows of top-grt-15 left the routed top at -623.8 ps setup and
# -249.5 ps hold (top-signoff-09). Its hold margin is TOP_GRT_HOLD_MARGIN ps.
TOP_GRT_HOLD_MARGIN := 10
# The repair inside the incremental route reroutes on the router's whole grid
# for every repeater, which the top's grid made too slow to end (top-grt-17,
# top-grt-18), so the top repairs on placement estimates and is routed after.
TOP_GRT_REPAIR_PARASITICS := placement

TOP_GRT_KEY    := $(call content_key,$(FLOW_SCRIPTS)/route.tcl,$(TOP_CTS_KEY) \
	$(TOP_GRT_ADJUSTMENTS) $(TOP_GRT_ITERATIONS) $(TOP_GRT_OVERFLOW_LIMIT) $(TOP_GRT_HOLD_MARGIN) $(TOP_GRT_REPAIR_PARASITICS))
TOP_ROUTE_KEY  := $(call content_key,$(FLOW_SCRIPTS)/route.tcl,$(TOP_GRT_KEY) $(TOP_DRT_END_ITER))
TOP_FINISH_KEY := $(call content_key,$(FLOW_SCRIPTS)/finish.tcl $(STREAM_UTILS),$(TOP_ROUTE_KEY) $(PART_FINISH_KEY))
TOP_FINAL_VIEWS_KEY := $(call content_key,$(FLOW_SCRIPTS)/views_top.tcl $(FLOW_SCRIPTS)/load.tcl,\
	$(TOP_FINISH_KEY) $(PART_FINAL_VIEWS_KEY) $(TOP_VIEW_CORNERS))

TOP_CTS_STAMP    := $(TOP_DIR)/cts.$(TOP_CTS_KEY).stamp
TOP_GRT_STAMP    := $(TOP_DIR)/grt.$(TOP_GRT_KEY).stamp
TOP_ROUTE_STAMP  := $(TOP_DIR)/route.$(TOP_ROUTE_KEY).stamp
TOP_FINISH_STAMP := $(TOP_DIR)/finish.$(TOP_FINISH_KEY).stamp
TOP_FINAL_VIEWS_STAMP := $(TOP_DIR)/final_views.$(TOP_FINAL_VIEWS_KEY).stamp

# Files that sign-off and flat timing read
TOP_FINAL       := $(TOP_DIR)/final
TOP_FINAL_VIEWS := $(TOP_FINAL)/views
PART_FINAL_GDS  := $(PART_FINAL)/tsb_part.gds

# -----------------------------------------------------------------------------
# Libraries of the back-end stages
# -----------------------------------------------------------------------------
# The back-end stages time the partition by its clock tree views (see
# backend.mk). load_corners.tcl finds each fast Liberty by the pattern _SS_
# in its path. The views' names (tsb_part_SS.lib) lack it, and the fast
# corner would time the partition with its slow view, so the stages read the
# views through links whose names carry the pattern.
TOP_CORNER_VIEWS := $(TOP_DIR)/corner_views
TOP_BACKEND_LIST := $(TOP_DIR)/libraries_backend.txt

define top_backend_list
	mkdir -p $(TOP_CORNER_VIEWS)
	while read -r path; do \
	  case $$path in \
	    */tsb_part_SS.lib) \
	      ln -sf $(PART_CTS_VIEWS)/tsb_part_SS.lib $(TOP_CORNER_VIEWS)/tsb_part_SS_view.lib; \
	      ln -sf $(PART_CTS_VIEWS)/tsb_part_FF.lib $(TOP_CORNER_VIEWS)/tsb_part_FF_view.lib; \
	      echo $(TOP_CORNER_VIEWS)/tsb_part_SS_view.lib;; \
	    *) echo $$path;; \
	  esac; \
	done < $(TOP_DIR)/libraries.txt > $(TOP_BACKEND_LIST)
	test -s $(TOP_CORNER_VIEWS)/tsb_part_SS_view.lib
	test -s $(TOP_CORNER_VIEWS)/tsb_part_FF_view.lib
endef

# One openroad stage: script, input database, output database, settings.
top_stage = $(call run_logged,$(TOP_ENV) LIBRARY_LIST=$(TOP_BACKEND_LIST) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) IN_ODB=$(TOP_DIR)/$(2) \
	OUT_ODB=$(TOP_DIR)/$(3) $(4) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/$(1),\
	$(TOP_DIR)/$(basename $(3)).log)

.PHONY: cts-top grt-top route-top finish-top views-top
cts-top:    $(TOP_CTS_STAMP)
grt-top:    $(TOP_GRT_STAMP)
route-top:  $(TOP_ROUTE_STAMP)
finish-top: $(TOP_FINISH_STAMP)
views-top:  $(TOP_FINAL_VIEWS_STAMP)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------
$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP) $(PART_CTS_VIEWS_STAMP)
	rm -f $(TOP_DIR)/cts.*.stamp $(TOP_DIR)/grt.*.stamp $(TOP_DIR)/route.*.stamp \
		$(TOP_DIR)/finish.*.stamp $(TOP_DIR)/final_views.*.stamp
	$(top_backend_list)
	$(call top_stage,cts_top.tcl,3_place.odb,4_cts.odb)
	test -s $(TOP_DIR)/4_cts.odb
	touch $@

# Global routing stops the flow on overflow above the limit.
$(TOP_GRT_STAMP): | $(TOP_CTS_STAMP)
	rm -f $(TOP_DIR)/grt.*.stamp $(TOP_DIR)/route.*.stamp $(TOP_DIR)/finish.*.stamp \
		$(TOP_DIR)/final_views.*.stamp
	$(top_backend_list)
	$(call top_stage,route.tcl,4_cts.odb,5_1_global_route.odb,ROUTE_STEP=global \
		GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) \
		GRT_OVERFLOW_LIMIT=$(TOP_GRT_OVERFLOW_LIMIT) GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) \
		GRT_REPAIR_PARASITICS=$(TOP_GRT_REPAIR_PARASITICS))
	test -s $(TOP_DIR)/5_1_global_route.odb
	touch $@

$(TOP_ROUTE_STAMP): | $(TOP_GRT_STAMP)
	rm -f $(TOP_DIR)/route.*.stamp $(TOP_DIR)/finish.*.stamp $(TOP_DIR)/final_views.*.stamp
	$(top_backend_list)
	$(call top_stage,route.tcl,5_1_global_route.odb,5_route.odb,ROUTE_STEP=detailed \
		GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" DRT_END_ITER=$(TOP_DRT_END_ITER))
	test -s $(TOP_DIR)/5_route.odb
	touch $@

# -----------------------------------------------------------------------------
# Fill and GDS
# -----------------------------------------------------------------------------
# The partition's routed GDS is merged in for the tsb_part cell, beside the
# standard cells. The merge fails on any abstract cell left without layout,
# so a partition GDS without its top cell stops it too. The SRAMs have no
# layout and stay empty cells.
TOP_GDS_FILES = $(wildcard $(PLATFORM_COPY)/gds/asap7sc7p5t_28_*_220121a.gds) $(PART_FINAL_GDS)

$(TOP_FINISH_STAMP): | $(TOP_ROUTE_STAMP) $(PART_FINISH_STAMP)
	@test -s $(PART_FINAL_GDS) || (echo "finish-top: the partition's routed GDS $(PART_FINAL_GDS) is missing;" \
		"make finish-part first" >&2; exit 1)
	rm -f $(TOP_DIR)/finish.*.stamp $(TOP_DIR)/final_views.*.stamp
	$(top_backend_list)
	$(call top_stage,finish.tcl,5_route.odb,6_final.odb)
	test -s $(TOP_DIR)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_COPY)/KLayout/asap7.lyt --output $(TOP_DIR)/6_final.lyt \
		--lef-files $$(grep '\.lef$$' $(TOP_DIR)/libraries.txt) --reference-dir $(TOP_DIR)
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz \
		-rd design_name=tsb_top -rd in_def=$(TOP_DIR)/6_final.def \
		-rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(TOP_DIR)/6_final.lyt -rd out_file=$(TOP_DIR)/6_final.gds \
		-r $(FLOW_HOME)/util/def2stream.py,$(TOP_DIR)/6_final_gds.log)
	@! grep '^\[ERROR\]' $(TOP_DIR)/6_final_gds.log
	test -s $(TOP_DIR)/6_final.gds
	mkdir -p $(TOP_FINAL)
	for kind in odb def v gds spef; do cp $(TOP_DIR)/6_final.$$kind $(TOP_FINAL)/tsb_top.$$kind || exit 1; done
	touch $@

# -----------------------------------------------------------------------------
# Sign-off views
# -----------------------------------------------------------------------------
# One session a corner, each with that corner's Liberty and the routed
# partition's view of that corner alone. The top's libraries list names the
# placed partition's slow view, which the views replace with the final one.
$(TOP_FINAL_VIEWS_STAMP): | $(TOP_FINISH_STAMP) $(PART_FINAL_VIEWS_STAMP)
	rm -f $(TOP_DIR)/final_views.*.stamp
	mkdir -p $(TOP_FINAL_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  sed -e "s/_SS_/_$${corner}_/" -e "s#^$(PART_ABSTRACT_LIB)\$$#$(PART_FINAL_VIEWS)/tsb_part_$${corner}.lib#" \
	    $(TOP_DIR)/libraries.txt > $(TOP_FINAL_VIEWS)/libraries_$$corner.txt; \
	  grep -qx "$(PART_FINAL_VIEWS)/tsb_part_$$corner.lib" $(TOP_FINAL_VIEWS)/libraries_$$corner.txt || exit 1; \
	  $(call run_logged,$(TOP_ENV) LIBRARY_LIST=$(TOP_FINAL_VIEWS)/libraries_$$corner.txt VIEW_CORNER=$$corner \
	    VIEW_DIR=$(TOP_FINAL_VIEWS) IN_ODB=$(TOP_DIR)/6_final.odb \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/views_top.tcl,$(TOP_FINAL_VIEWS)/views_$$corner.log) || exit 1; \
	  test -s $(TOP_FINAL_VIEWS)/tsb_top_$$corner.spef || exit 1; \
	done
	cp $(TOP_FINAL)/tsb_top.v $(TOP_FINAL)/tsb_top.def $(TOP_FINAL_VIEWS)/
	cp $(TOP_SDC) $(TOP_FINAL_VIEWS)/tsb_top_func.sdc
	cp $(FLOW_ROOT)/constraints/tsb_top_shift.sdc $(TOP_FINAL_VIEWS)/tsb_top_shift.sdc
	touch $@
