# ===========================================================================
# handoff.mk
# Hand-off views of the lane and the cluster
# ===========================================================================

HANDOFF_DIR ?= $(CURDIR)/build/handoff

# Layout, netlist, parasitics and constraints come straight from the flow's
# final results. Abstract and timing views come from the views targets.
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/6_final.sdc  $(HANDOFF_DIR)/$(1)/$(1).sdc
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)
endef

# The top's views read the lane's, so the lane's are made first.
.NOTPARALLEL: handoff

.PHONY: handoff
handoff: $(LANE_STAMPS)/final.done lane-views top-views
	$(call handoff_level,siso_lane,$(LANE_RESULTS),$(LANE_VIEWS))
	$(call handoff_level,siso_cluster,$(CLUSTER_ECO_RESULTS),$(CLUSTER_VIEWS))
