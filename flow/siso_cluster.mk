# ===========================================================================
# siso_cluster.mk
# Cluster top-level flow targets
# ===========================================================================

CLUSTER_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLUSTER_BUILD    ?= $(CLUSTER_ROOT)/build/siso_cluster
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4

# ---------------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------------

LANE_BUILD   ?= $(CLUSTER_ROOT)/build/siso_lane
LANE_CONFIG  ?= $(CLUSTER_ROOT)/flow/siso_lane/config.mk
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

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin. SDF* stays free, so that repair can size the scan flops.
CLUSTER_ORFS      = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/siso_cluster/config.mk \
                WORK_HOME=$(CLUSTER_BUILD) NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(TOP_LANE_VIEWS) \
                DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*"
CLUSTER_RESULTS   = $(CLUSTER_BUILD)/results/asap7/siso_cluster/base
CLUSTER_STAMPS    = $(CLUSTER_BUILD)/stamps
CLUSTER_FLOW      = $(CLUSTER_ROOT)/flow/siso_cluster

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and changes only with their
# content, so a touched file alone reruns nothing. Settings given on the
# command line are not hashed.
CLUSTER_RTL              = $(CLUSTER_ROOT)/rtl/siso_cluster.sv $(sort $(wildcard $(CLUSTER_ROOT)/rtl/spine/*.sv)) \
                           $(sort $(wildcard $(CLUSTER_ROOT)/rtl/common/*.sv))
CLUSTER_SYNTH_INPUTS     = $(CLUSTER_RTL) $(CLUSTER_FLOW)/config.mk $(CLUSTER_ROOT)/constraints/siso_cluster_flow.sdc \
                           $(TOP_LANE_VIEWS)/siso_lane.lef $(TOP_LANE_VIEWS)/siso_lane_slow.lib
CLUSTER_FLOORPLAN_INPUTS = $(addprefix $(CLUSTER_FLOW)/,place_lanes.tcl place_pins.tcl pdn.tcl bumps.tcl scan_swap.tcl) \
                           $(CLUSTER_ROOT)/constraints/siso_cluster_pins.tcl $(TOP_LANE_VIEWS)/siso_lane_fast.lib
CLUSTER_PLACE_INPUTS     = $(addprefix $(CLUSTER_FLOW)/,fence_spine.tcl place_repair.tcl place_post.tcl unfence_spine.tcl scan_stitch.tcl)
CLUSTER_CTS_INPUTS       = $(addprefix $(CLUSTER_FLOW)/,cts_pre.tcl lane_clock.tcl cts_post.tcl)
CLUSTER_GRT_INPUTS       =
CLUSTER_ROUTE_INPUTS     =
CLUSTER_FINAL_INPUTS     = $(CLUSTER_FLOW)/layer_rc.tcl

define cluster_stamp
$(CLUSTER_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(CLUSTER_STAMPS)
	@echo "$(TOP_LANE_VIEWS)" | cat - $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call cluster_stamp,synth,$(CLUSTER_SYNTH_INPUTS)))
$(eval $(call cluster_stamp,floorplan,$(CLUSTER_FLOORPLAN_INPUTS)))
$(eval $(call cluster_stamp,place,$(CLUSTER_PLACE_INPUTS)))
$(eval $(call cluster_stamp,cts,$(CLUSTER_CTS_INPUTS)))
$(eval $(call cluster_stamp,grt,$(CLUSTER_GRT_INPUTS)))
$(eval $(call cluster_stamp,route,$(CLUSTER_ROUTE_INPUTS)))
$(eval $(call cluster_stamp,final,$(CLUSTER_FINAL_INPUTS)))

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
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) synth
	touch $@

$(CLUSTER_STAMPS)/floorplan.done: $(CLUSTER_STAMPS)/synth.done $(CLUSTER_STAMPS)/floorplan.sha
	$(CLUSTER_ORFS) clean_floorplan
	$(CLUSTER_ORFS) floorplan
	touch $@

$(CLUSTER_STAMPS)/place.done: $(CLUSTER_STAMPS)/floorplan.done $(CLUSTER_STAMPS)/place.sha
	$(CLUSTER_ORFS) clean_place
	$(CLUSTER_ORFS) place
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW)/report_hops.tcl RUN_LOG_NAME_STEM=3_hops run
	touch $@

$(CLUSTER_STAMPS)/cts.done: $(CLUSTER_STAMPS)/place.done $(CLUSTER_STAMPS)/cts.sha
	$(CLUSTER_ORFS) clean_cts
	$(CLUSTER_ORFS) cts
	touch $@

$(CLUSTER_STAMPS)/grt.done: $(CLUSTER_STAMPS)/cts.done $(CLUSTER_STAMPS)/grt.sha
	$(CLUSTER_ORFS) clean_route
	$(CLUSTER_ORFS) grt
	touch $@

$(CLUSTER_STAMPS)/route.done: $(CLUSTER_STAMPS)/grt.done $(CLUSTER_STAMPS)/route.sha
	rm -f $(CLUSTER_RESULTS)/5_2_* $(CLUSTER_RESULTS)/5_3_* $(CLUSTER_RESULTS)/5_route.*
	$(CLUSTER_ORFS) route
	touch $@

# The GDS takes the lane's layout once it is routed. Until then the lane
# stays an empty cell in it, and sign-off's lvs and drc cannot pass. The
# kit's SRAM abstracts inside the lane have no layout at all.
LANE_GDS          = $(wildcard $(LANE_BUILD)/results/asap7/siso_lane/base/6_final.gds)
CLUSTER_GDS_ARGS  = $(if $(LANE_GDS),ADDITIONAL_GDS=$(LANE_GDS) GDS_ALLOW_EMPTY="fake.*",GDS_ALLOW_EMPTY="siso_lane|fake.*")

$(CLUSTER_STAMPS)/final.done: $(CLUSTER_STAMPS)/route.done $(CLUSTER_STAMPS)/final.sha
	$(CLUSTER_ORFS) clean_finish
	$(CLUSTER_ORFS) $(CLUSTER_GDS_ARGS) finish
	touch $@

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Buffers the slow nets and clock pins of the routed top into the variant
# eco, and gives it the flow's final report and GDS. It reruns when the
# routed top or the script changes.
CLUSTER_ECO_INPUTS = $(CLUSTER_FLOW)/eco.tcl
$(eval $(call cluster_stamp,eco,$(CLUSTER_ECO_INPUTS)))

.PHONY: top-eco
top-eco: $(CLUSTER_STAMPS)/eco.done

$(CLUSTER_STAMPS)/eco.done: $(CLUSTER_STAMPS)/final.done $(CLUSTER_STAMPS)/eco.sha
	$(CLUSTER_ORFS) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(CLUSTER_RESULTS) \
	  RUN_SCRIPT=$(CLUSTER_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(CLUSTER_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(CLUSTER_RESULTS)/scan_chains.txt $(CLUSTER_ECO_RESULTS)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco $(CLUSTER_GDS_ARGS) do-gds
	touch $@

# ---------------------------------------------------------------------------
# Views for the next level
# ---------------------------------------------------------------------------

# The ECO run gives the fill stage's constraints but no 6_final.sdc. The
# flow's own finish makes that file as a plain copy, and so does this rule.
CLUSTER_ECO_RESULTS = $(CLUSTER_BUILD)/results/asap7/siso_cluster/eco

$(CLUSTER_ECO_RESULTS)/6_final.sdc: $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc
	cp $< $@

# Each Liberty view comes from a session of its own with one corner and
# the lanes' view of that corner loaded. The views are written aside and
# moved into place together.
CLUSTER_VIEWS     ?= $(CLUSTER_BUILD)/views
CLUSTER_VIEW_WORK  = $(CLUSTER_VIEWS)/work
CLUSTER_VIEW_RUN   = $(CLUSTER_ORFS) FLOW_VARIANT=eco CORNERS= RUN_SCRIPT=$(CLUSTER_ROOT)/flow/scripts/top_views.tcl \
  LOG_DIR=$(CLUSTER_VIEW_WORK)/logs TOP_VIEW_DIR=$(CLUSTER_VIEW_WORK)

.PHONY: top-views
top-views: $(CLUSTER_ECO_RESULTS)/6_final.sdc
	@test -f $(CLUSTER_ECO_RESULTS)/6_final.odb || { echo "no ECO layout in $(CLUSTER_ECO_RESULTS): make top-eco"; exit 1; }
	@test -f $(TOP_LANE_VIEWS)/siso_lane_typical.lib || { echo "no typical lane view in $(TOP_LANE_VIEWS): make lane-views"; exit 1; }
	rm -rf $(CLUSTER_VIEW_WORK)
	mkdir -p $(CLUSTER_VIEW_WORK)
	$(CLUSTER_VIEW_RUN) CORNER=WC TOP_VIEW_CORNER=slow    ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_slow.lib    RUN_LOG_NAME_STEM=slow    run
	$(CLUSTER_VIEW_RUN) CORNER=TC TOP_VIEW_CORNER=typical ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_typical.lib RUN_LOG_NAME_STEM=typical run
	$(CLUSTER_VIEW_RUN) CORNER=BC TOP_VIEW_CORNER=fast    ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/siso_lane_fast.lib    RUN_LOG_NAME_STEM=fast    run
	cd $(CLUSTER_VIEW_WORK) && mv siso_cluster.lef siso_cluster_slow.lib siso_cluster_typical.lib siso_cluster_fast.lib ..

.PHONY: top-check top-picture

CLUSTER_CHECK_ODB ?= $(CLUSTER_RESULTS)/3_place.odb

top-check:
	TOP_ODB=$(CLUSTER_CHECK_ODB) TOP_PIN_LIST=$(CLUSTER_ROOT)/constraints/siso_cluster_pins.tcl \
	TOP_SPINE_WIDTH=$$(awk '$$2 == "TOP_SPINE_WIDTH" {print $$4}' $(CLUSTER_ROOT)/flow/siso_cluster/config.mk) \
	openroad -exit -no_init -no_splash -threads 1 $(CLUSTER_ROOT)/flow/check_top_floorplan.tcl

CLUSTER_PICTURE_STAGE ?= 3_place
CLUSTER_PICTURE       ?= $(CLUSTER_ROOT)/build/top_scratch/siso_cluster_$(CLUSTER_PICTURE_STAGE).png

top-picture:
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_ROOT)/flow/siso_cluster/picture.tcl RUN_LOG_NAME_STEM=$(CLUSTER_PICTURE_STAGE)_picture \
	  PICTURE_STAGE=$(CLUSTER_PICTURE_STAGE) PICTURE_DEF=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE_STAGE).def run
	PICTURE_DEF=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE_STAGE).def PICTURE_PNG=$(CLUSTER_PICTURE) \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef) $(TOP_LANE_VIEWS)/siso_lane.lef" \
	klayout -zz -r $(CLUSTER_ROOT)/flow/siso_cluster/picture.py
