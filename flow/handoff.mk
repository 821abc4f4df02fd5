# ===========================================================================
# handoff.mk
# Hand-off views of the lane and the cluster
# ===========================================================================

HANDOFF_DIR ?= $(CURDIR)/build/handoff

# Layout and netlist come straight from the flow's final results, with the
# flow's own constraints beside them, and the parasitics of each corner from
# the level's sign-off run, which make signoff makes first. Abstract and
# timing views come from the views targets.
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in SS TT FF; do cp $(CURDIR)/build/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done
	cp $(2)/6_final.sdc  $(HANDOFF_DIR)/$(1)/$(1)_flow.sdc
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)
endef

# The sign-off constraints of each mode, resolved on the final layout at
# each corner in a session of its own, since their port delays count from
# the mean clock arrival of that corner.
HANDOFF_CORNERS = slow:WC typical:TC fast:BC
MODE_SDC        = $(CURDIR)/flow/scripts/mode_sdc.tcl

define handoff_modes
	for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner%%:*}; flag=$${corner##*:}; \
	  for mode in func shift; do \
	    $(2) CORNER=$$flag CORNERS= RUN_SCRIPT=$(MODE_SDC) RUN_LOG_NAME_STEM=mode_sdc_$${mode}_$$name \
	      LOG_DIR=$(HANDOFF_DIR)/logs/$(1) $(if $(4),ADDITIONAL_LIBS=$(4)/siso_lane_$$name.lib) \
	      MODE_SDC_ODB=$(3)/6_final.odb MODE_SDC_SPEF=$(3)/6_final.spef MODE_SDC_MODE=$$mode \
	      MODE_SDC_SOURCE=$(CURDIR)/constraints/$(1).sdc MODE_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$$name.sdc run || exit 1; \
	  done; \
	done
endef

# The top's views read the lane's, so the lane's are made first.
.NOTPARALLEL: handoff

.PHONY: handoff
handoff: $(LANE_STAMPS)/final.done lane-views top-views
	$(call handoff_level,siso_lane,$(LANE_RESULTS),$(LANE_VIEWS))
	$(call handoff_level,siso_cluster,$(CLUSTER_ECO_RESULTS),$(CLUSTER_VIEWS))
	$(call handoff_modes,siso_lane,$(ORFS),$(LANE_RESULTS),)
	$(call handoff_modes,siso_cluster,$(CLUSTER_ORFS) FLOW_VARIANT=eco,$(CLUSTER_ECO_RESULTS),$(TOP_LANE_VIEWS))

# ---------------------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------------------

PICTURE_DIR   ?= $(CURDIR)/build/pictures
PICTURE_WIDTH ?= 500
PICTURE_RUN    = klayout -zz -r $(CURDIR)/flow/scripts/layout_picture.py \
  -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd width=$(PICTURE_WIDTH)

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_RUN) -rd gds=$(CLUSTER_ECO_RESULTS)/6_final.gds -rd png=$(PICTURE_DIR)/siso_cluster_route.png
	$(PICTURE_RUN) -rd gds=$(LANE_RESULTS)/6_final.gds -rd png=$(PICTURE_DIR)/siso_lane_route.png
