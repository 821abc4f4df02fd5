# ===========================================================================
# siso_cluster.mk
# Cluster top-level flow targets
# ===========================================================================

CLUSTER_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLUSTER_BUILD    := $(CLUSTER_ROOT)/build/siso_cluster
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

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin.
CLUSTER_ORFS      = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/siso_cluster/config.mk \
                WORK_HOME=$(CLUSTER_BUILD) NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(LANE_VIEWS) \
                DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
CLUSTER_RESULTS   = $(CLUSTER_BUILD)/results/asap7/siso_cluster/base

.PHONY: top-synth top-floorplan top-place top-check top-picture

top-synth:
	@test -f $(LANE_VIEWS)/siso_lane.lef || { echo "no lane views in $(LANE_VIEWS): make top-lane-views"; exit 1; }
	$(CLUSTER_ORFS) synth

top-floorplan: top-synth
	$(CLUSTER_ORFS) floorplan

top-place: top-floorplan
	$(CLUSTER_ORFS) place
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_ROOT)/flow/siso_cluster/report_hops.tcl RUN_LOG_NAME_STEM=3_hops run

CLUSTER_CHECK_ODB ?= $(CLUSTER_RESULTS)/3_place.odb

top-check:
	TOP_ODB=$(CLUSTER_CHECK_ODB) TOP_PIN_LIST=$(CLUSTER_ROOT)/constraints/siso_cluster_pins.tcl \
	TOP_SPINE_WIDTH=$$(awk '$$2 == "TOP_SPINE_WIDTH" {print $$4}' $(CLUSTER_ROOT)/flow/siso_cluster/config.mk) \
	openroad -exit -no_init -no_splash -threads 1 $(CLUSTER_ROOT)/flow/check_top_floorplan.tcl

CLUSTER_PICTURE  ?= $(CLUSTER_ROOT)/build/top_scratch/siso_cluster_place.png

top-picture:
	$(CLUSTER_ORFS) RUN_SCRIPT=$(CLUSTER_ROOT)/flow/siso_cluster/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(CLUSTER_BUILD)/3_place.def run
	PICTURE_DEF=$(CLUSTER_BUILD)/3_place.def PICTURE_PNG=$(CLUSTER_PICTURE) \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef) $(LANE_VIEWS)/siso_lane.lef" \
	klayout -zz -r $(CLUSTER_ROOT)/flow/siso_cluster/picture.py
