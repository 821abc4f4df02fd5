# ===========================================================================
# siso_cluster.mk
# Cluster top-level flow targets
# ===========================================================================

CLUSTER_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CLUSTER_ROOT)/flow/grade.mk

CLUSTER_BUILD    ?= $(GRADE_BUILD)/siso_cluster
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4

# ---------------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------------

LANE_BUILD   ?= $(GRADE_BUILD)/siso_lane
LANE_CONFIG  ?= $(CLUSTER_ROOT)/flow/$(LANE_NAME)/config.mk
LANE_VIEWS   ?= $(CLUSTER_BUILD)/lane_views
LANE_ODB     ?= $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(LANE_BUILD)/results/asap7/siso_lane/*/$(stage).odb)))
LANE_STAGE    = $(basename $(notdir $(LANE_ODB)))
LANE_VARIANT  = $(notdir $(patsubst %/,%,$(dir $(LANE_ODB))))

LANE_ORFS     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD) \
                FLOW_VARIANT=$(LANE_VARIANT) LOG_DIR=$(LANE_VIEWS)/logs NUM_CORES=$(NUM_CORES) \
                CORNERS= RUN_SCRIPT=$(CLUSTER_ROOT)/flow/siso_cluster/lane_views.tcl \
                LANE_STAGE=$(LANE_STAGE) LANE_VIEW_DIR=$(LANE_VIEWS)

.PHONY: top-lane-views
top-lane-views:
	@test -n "$(LANE_ODB)" || { echo "no placed lane under $(LANE_BUILD)"; exit 1; }
	$(LANE_ORFS) CORNER=WC LANE_VIEW_CORNER=slow RUN_LOG_NAME_STEM=slow run
	$(LANE_ORFS) CORNER=BC LANE_VIEW_CORNER=fast RUN_LOG_NAME_STEM=fast run

# ---------------------------------------------------------------------------
# Top flow
# ---------------------------------------------------------------------------

# The lane's own views, once it writes them, win over the ones made here.
LANE_FINAL_VIEWS  = $(LANE_BUILD)/views
ifneq ($(wildcard $(LANE_FINAL_VIEWS)/siso_lane.lef),)
TOP_LANE_VIEWS   ?= $(LANE_FINAL_VIEWS)
else
TOP_LANE_VIEWS   ?= $(LANE_VIEWS)
endif

CLUSTER_CONFIG      = $(CLUSTER_ROOT)/flow/$(CLUSTER_NAME)/config.mk
CLUSTER_RTL         = $(addprefix $(CLUSTER_ROOT)/,$(GRADE_CLUSTER_RTL))
CLUSTER_ORFS_COMMON = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_CONFIG) VERILOG_FILES="$(CLUSTER_RTL)" \
                      WORK_HOME=$(CLUSTER_BUILD) NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(TOP_LANE_VIEWS)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin. SDF* stays free, so that repair can size the scan flops.
# As in the lane, grade g12 synthesizes without SLVT.
CLUSTER_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
CLUSTER_ORFS        = $(CLUSTER_ORFS_COMMON) DONT_USE_CELLS="$(CLUSTER_DONT_USE)"
CLUSTER_SYNTH_ORFS  = $(CLUSTER_ORFS_COMMON) DONT_USE_CELLS="$(CLUSTER_DONT_USE) $(if $(GRADE_TAG),*_ASAP7_75t_SL)"

CLUSTER_RESULTS   = $(CLUSTER_BUILD)/results/asap7/siso_cluster/base
CLUSTER_STAMPS    = $(CLUSTER_BUILD)/stamps
CLUSTER_FLOW      = $(CLUSTER_ROOT)/flow/siso_cluster

# The GDS takes the lane's layout once it is routed. Until then the lane
# stays an empty cell in it, and sign-off's lvs and drc cannot pass. The
# kit's SRAM abstracts inside the lane have no layout at all.
LANE_GDS          = $(wildcard $(LANE_BUILD)/results/asap7/siso_lane/base/6_final.gds)
LANE_LAYOUT       = $(LANE_GDS:.gds=.odb)
CLUSTER_GDS_ARGS  = $(if $(LANE_GDS),ADDITIONAL_GDS=$(LANE_GDS) GDS_ALLOW_EMPTY="fake.*",GDS_ALLOW_EMPTY="siso_lane|fake.*")

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# As for the lane, each stamp hashes the level's settings, the stage's own
# scripts and the results of the stage before. Every stage reads the lane's
# abstract and timing views. The GDS and SPEF files carry the date they
# were written, so the database they come from is hashed in their place.
CLUSTER_LEVEL_INPUTS     = $(CLUSTER_FLOW)/config.mk $(if $(GRADE_TAG),$(CLUSTER_CONFIG)) \
                           $(CLUSTER_ROOT)/constraints/$(CLUSTER_NAME)_flow.sdc \
                           $(addprefix $(TOP_LANE_VIEWS)/siso_lane,.lef _slow.lib _fast.lib)
cluster_results          = $(foreach suffix,odb sdc,$(CLUSTER_RESULTS)/$(1).$(suffix))

CLUSTER_SYNTH_INPUTS     = $(CLUSTER_RTL)
CLUSTER_FLOORPLAN_INPUTS = $(addprefix $(CLUSTER_FLOW)/,place_lanes.tcl place_pins.tcl pdn.tcl bumps.tcl scan_swap.tcl) \
                           $(CLUSTER_ROOT)/constraints/siso_cluster_pins.tcl $(call cluster_results,1_synth)
CLUSTER_PLACE_INPUTS     = $(addprefix $(CLUSTER_FLOW)/,fence_spine.tcl place_repair.tcl place_post.tcl unfence_spine.tcl \
                           scan_stitch.tcl report_hops.tcl) $(call cluster_results,2_floorplan)
CLUSTER_CTS_INPUTS       = $(addprefix $(CLUSTER_FLOW)/,cts_pre.tcl lane_clock.tcl cts_post.tcl) $(call cluster_results,3_place)
CLUSTER_GRT_INPUTS       = $(CLUSTER_FLOW)/route_layers.tcl $(call cluster_results,4_cts)
CLUSTER_ROUTE_INPUTS     = $(call cluster_results,5_1_grt)
CLUSTER_FINAL_INPUTS     = $(CLUSTER_FLOW)/layer_rc.tcl $(LANE_LAYOUT) $(call cluster_results,5_route)

# The hash leaves out the folder of the views, so that a checkout elsewhere
# keeps its build.
define cluster_stamp
$(CLUSTER_STAMPS)/$(1).sha: FORCE $(if $(2),| $(CLUSTER_STAMPS)/$(2).done)
	+@mkdir -p $(CLUSTER_STAMPS); cat $(CLUSTER_LEVEL_INPUTS) $(3) | sha256sum > $$@.new; \
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; \
	  if cmp -s $$@ $(CLUSTER_STAMPS)/$(1).done; then touch -r $(CLUSTER_STAMPS)/$(1).done $$@; fi; fi
	+@$(if $(2),test ! $(CLUSTER_STAMPS)/$(2).done -nt $(CLUSTER_STAMPS)/$(1).done || test $$@ -nt $(CLUSTER_STAMPS)/$(1).done || touch $(CLUSTER_STAMPS)/$(1).done,true)
endef

$(eval $(call cluster_stamp,synth,,$(CLUSTER_SYNTH_INPUTS)))
$(eval $(call cluster_stamp,floorplan,synth,$(CLUSTER_FLOORPLAN_INPUTS)))
$(eval $(call cluster_stamp,place,floorplan,$(CLUSTER_PLACE_INPUTS)))
$(eval $(call cluster_stamp,cts,place,$(CLUSTER_CTS_INPUTS)))
$(eval $(call cluster_stamp,grt,cts,$(CLUSTER_GRT_INPUTS)))
$(eval $(call cluster_stamp,route,grt,$(CLUSTER_ROUTE_INPUTS)))
$(eval $(call cluster_stamp,final,route,$(CLUSTER_FINAL_INPUTS)))

cluster_before = $(if $(FLOW_DRY_RUN),$(CLUSTER_STAMPS)/$(1).done)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final FORCE

top-synth:     $(CLUSTER_STAMPS)/synth.done
top-floorplan: $(CLUSTER_STAMPS)/floorplan.done
top-place:     $(CLUSTER_STAMPS)/place.done
top-cts:       $(CLUSTER_STAMPS)/cts.done
top-grt:       $(CLUSTER_STAMPS)/grt.done
top-route:     $(CLUSTER_STAMPS)/route.done
top-final:     $(CLUSTER_STAMPS)/final.done

$(CLUSTER_STAMPS)/synth.done: $(CLUSTER_STAMPS)/synth.sha
	@test -f $(TOP_LANE_VIEWS)/siso_lane.lef || { echo "no lane views in $(TOP_LANE_VIEWS): make top-lane-views"; exit 1; }
	rm -f $@
	$(CLUSTER_SYNTH_ORFS) clean_synth
	$(CLUSTER_SYNTH_ORFS) do-yosys-canonicalize
	$(CLUSTER_SYNTH_ORFS) do-yosys
	$(CLUSTER_SYNTH_ORFS) do-1_synth
	cp $< $@

$(CLUSTER_STAMPS)/floorplan.done: $(CLUSTER_STAMPS)/floorplan.sha $(call cluster_before,synth)
	rm -f $@
	$(CLUSTER_ORFS) clean_floorplan
	$(CLUSTER_ORFS) do-floorplan
	cp $< $@

$(CLUSTER_STAMPS)/place.done: $(CLUSTER_STAMPS)/place.sha $(call cluster_before,floorplan)
	rm -f $@
	$(CLUSTER_ORFS) clean_place
	$(CLUSTER_ORFS) do-place
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW)/report_hops.tcl RUN_LOG_NAME_STEM=3_hops run
	cp $< $@

$(CLUSTER_STAMPS)/cts.done: $(CLUSTER_STAMPS)/cts.sha $(call cluster_before,place)
	rm -f $@
	$(CLUSTER_ORFS) clean_cts
	$(CLUSTER_ORFS) do-cts
	cp $< $@

# Each stage clears only its own results, since the ones after it may stand.
$(CLUSTER_STAMPS)/grt.done: $(CLUSTER_STAMPS)/grt.sha $(call cluster_before,cts)
	rm -f $@
	rm -f $(CLUSTER_RESULTS)/5_1_* $(CLUSTER_RESULTS)/route.guide
	$(CLUSTER_ORFS) do-grt
	cp $< $@

$(CLUSTER_STAMPS)/route.done: $(CLUSTER_STAMPS)/route.sha $(call cluster_before,grt)
	rm -f $@
	rm -f $(CLUSTER_RESULTS)/5_2_* $(CLUSTER_RESULTS)/5_3_* $(CLUSTER_RESULTS)/5_route.*
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(CLUSTER_STAMPS)/final.done: $(CLUSTER_STAMPS)/final.sha $(call cluster_before,route)
	rm -f $@
	$(CLUSTER_ORFS) clean_finish
	$(CLUSTER_ORFS) do-finish
	$(CLUSTER_ORFS) $(CLUSTER_GDS_ARGS) do-gds
	cp $< $@

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Buffers the slow nets and clock pins of the routed top into the variant
# eco, and gives it the flow's final report and GDS.
CLUSTER_ECO_INPUTS = $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/layer_rc.tcl $(LANE_LAYOUT) \
                     $(call cluster_results,6_final) $(CLUSTER_RESULTS)/scan_chains.txt
$(eval $(call cluster_stamp,eco,final,$(CLUSTER_ECO_INPUTS)))

.PHONY: top-eco
top-eco: $(CLUSTER_STAMPS)/eco.done

$(CLUSTER_STAMPS)/eco.done: $(CLUSTER_STAMPS)/eco.sha $(call cluster_before,final)
	rm -f $@
	$(CLUSTER_ORFS) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(CLUSTER_RESULTS) \
	  RUN_SCRIPT=$(CLUSTER_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(CLUSTER_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(CLUSTER_RESULTS)/scan_chains.txt $(CLUSTER_ECO_RESULTS)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco $(CLUSTER_GDS_ARGS) do-gds
	cp $< $@

# ---------------------------------------------------------------------------
# Views for the next level
# ---------------------------------------------------------------------------

# The ECO run gives the fill stage's constraints but no 6_final.sdc. The
# flow's own finish makes that file as a plain copy, and so does this rule.
# It compares content, since the ECO copies its constraints with their old
# date and a date rule then keeps a stale copy.
CLUSTER_ECO_RESULTS = $(CLUSTER_BUILD)/results/asap7/siso_cluster/eco

$(CLUSTER_ECO_RESULTS)/6_final.sdc: FORCE
	@test -f $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc || { echo "no ECO constraints in $(CLUSTER_ECO_RESULTS): make top-eco"; exit 1; }
	@cmp -s $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc $@ || cp $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc $@

# Each Liberty view comes from a session of its own with one corner and
# the lanes' view of that corner loaded. The views are written aside and
# moved into place together.
CLUSTER_VIEWS     ?= $(CLUSTER_BUILD)/views
CLUSTER_VIEW_WORK  = $(CLUSTER_VIEWS)/work
CLUSTER_VIEW_RUN   = $(CLUSTER_ORFS) FLOW_VARIANT=eco CORNERS= RUN_SCRIPT=$(CLUSTER_ROOT)/flow/scripts/top_views.tcl \
  LOG_DIR=$(CLUSTER_VIEW_WORK)/logs TOP_VIEW_DIR=$(CLUSTER_VIEW_WORK)

# As the lane's, the views are written again only when the content of
# what they read changes, the lanes' views included.
CLUSTER_VIEW_INPUTS = $(CLUSTER_FLOW)/config.mk $(if $(GRADE_TAG),$(CLUSTER_CONFIG)) $(CLUSTER_ROOT)/flow/scripts/top_views.tcl \
                      $(CLUSTER_ROOT)/flow/scripts/views_correct.tcl \
                      $(foreach suffix,odb sdc spef,$(CLUSTER_ECO_RESULTS)/6_final.$(suffix)) \
                      $(foreach view,slow typical fast,$(TOP_LANE_VIEWS)/siso_lane_$(view).lib)
CLUSTER_VIEW_FILES  = $(addprefix $(CLUSTER_VIEWS)/,siso_cluster.lef siso_cluster_slow.lib siso_cluster_typical.lib siso_cluster_fast.lib)

.PHONY: top-views top-views-write
top-views: $(CLUSTER_ECO_RESULTS)/6_final.sdc
	@test -f $(CLUSTER_ECO_RESULTS)/6_final.odb || { echo "no ECO layout in $(CLUSTER_ECO_RESULTS): make top-eco"; exit 1; }
	@test -f $(TOP_LANE_VIEWS)/siso_lane_typical.lib || { echo "no typical lane view in $(TOP_LANE_VIEWS): make lane-views"; exit 1; }
	@sha=$$(cat $(CLUSTER_VIEW_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(CLUSTER_VIEWS)/inputs.sha 2>/dev/null)" = "$$sha" ] && ls $(CLUSTER_VIEW_FILES) > /dev/null 2>&1; then \
	  echo "cluster views: inputs unchanged, views kept"; \
	else \
	  $(MAKE) --no-print-directory top-views-write CLUSTER_VIEW_SHA=$$sha; \
	fi

# The hash is written last, so that views left half made are made again.
top-views-write:
	rm -f $(CLUSTER_VIEWS)/inputs.sha
	rm -rf $(CLUSTER_VIEW_WORK)
	mkdir -p $(CLUSTER_VIEW_WORK)
	$(CLUSTER_VIEW_RUN) CORNER=WC TOP_VIEW_CORNER=slow    ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_slow.lib    RUN_LOG_NAME_STEM=slow    run
	$(CLUSTER_VIEW_RUN) CORNER=TC TOP_VIEW_CORNER=typical ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_typical.lib RUN_LOG_NAME_STEM=typical run
	$(CLUSTER_VIEW_RUN) CORNER=BC TOP_VIEW_CORNER=fast    ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_fast.lib    RUN_LOG_NAME_STEM=fast    run
	cd $(CLUSTER_VIEW_WORK) && mv siso_cluster.lef siso_cluster_slow.lib siso_cluster_typical.lib siso_cluster_fast.lib ..
	$(if $(CLUSTER_VIEW_SHA),echo $(CLUSTER_VIEW_SHA) > $(CLUSTER_VIEWS)/inputs.sha)

.PHONY: top-check top-picture

CLUSTER_CHECK_ODB ?= $(CLUSTER_RESULTS)/3_place.odb

top-check:
	TOP_ODB=$(CLUSTER_CHECK_ODB) TOP_PIN_LIST=$(CLUSTER_ROOT)/constraints/siso_cluster_pins.tcl \
	TOP_SPINE_WIDTH=$$(awk '$$2 == "TOP_SPINE_WIDTH" {print $$4}' $(CLUSTER_FLOW)/config.mk) \
	openroad -exit -no_init -no_splash -threads 1 $(CLUSTER_ROOT)/flow/check_top_floorplan.tcl

CLUSTER_PICTURE_STAGE ?= 3_place
CLUSTER_PICTURE       ?= $(GRADE_BUILD)/top_scratch/$(CLUSTER_NAME)_$(CLUSTER_PICTURE_STAGE).png

top-picture:
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_ROOT)/flow/siso_cluster/picture.tcl RUN_LOG_NAME_STEM=$(CLUSTER_PICTURE_STAGE)_picture \
	  PICTURE_STAGE=$(CLUSTER_PICTURE_STAGE) PICTURE_DEF=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE_STAGE).def run
	PICTURE_DEF=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE_STAGE).def PICTURE_PNG=$(CLUSTER_PICTURE) \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef) $(TOP_LANE_VIEWS)/siso_lane.lef" \
	klayout -zz -r $(CLUSTER_ROOT)/flow/siso_cluster/picture.py
