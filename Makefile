# ===========================================================================
# Makefile
# Lane partition flow stages and checks
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

LANE_BUILD   ?= $(CURDIR)/build/siso_lane
LANE_RESULTS  = $(LANE_BUILD)/results/asap7/siso_lane/$(FLOW_VARIANT)
LANE_STAMPS   = $(LANE_BUILD)/stamps/$(FLOW_VARIANT)
LANE_CONFIG   = $(CURDIR)/flow/siso_lane/config.mk
LANE_SIGNOFF ?= signoff/siso_lane.toml
LANE_RTL     ?= $(sort $(wildcard rtl/lane/*.sv)) rtl/common/siso_clock_gate.sv

# DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN and the
# floorplan swaps those for SDFH. Unlike the platform's list, this one
# leaves SDF* free, so that repair can size the scan flops. The platform
# overwrites DONT_USE_CELLS from its own config, so the list is given on
# the command line.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(LANE_DONT_USE)" \
  VERILOG_FILES="$(abspath $(LANE_RTL))"

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and changes only with their
# content, so a touched file alone reruns nothing. Settings given on the
# command line are not hashed: give such a trial a FLOW_VARIANT of its own.
LANE_SYNTH_INPUTS     = $(LANE_RTL) flow/siso_lane/config.mk constraints/siso_lane_flow.sdc
LANE_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,lane_outline.tcl lane_pins.tcl lane_scan_swap.tcl lane_macros.tcl lane_pdn.tcl)
LANE_PLACE_INPUTS     = flow/scripts/lane_scan_stitch.tcl flow/scripts/lane_place_repair.tcl
LANE_CTS_INPUTS       = flow/scripts/lane_pre_cts.tcl flow/scripts/lane_post_cts.tcl
LANE_ROUTE_INPUTS     = flow/scripts/lane_corner_slack.tcl
LANE_FINAL_INPUTS     = flow/scripts/lane_final_report.tcl

define lane_stamp
$(LANE_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(LANE_STAMPS)
	@echo "$(LANE_RTL)" | cat - $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call lane_stamp,synth,$(LANE_SYNTH_INPUTS)))
$(eval $(call lane_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS)))
$(eval $(call lane_stamp,place,$(LANE_PLACE_INPUTS)))
$(eval $(call lane_stamp,cts,$(LANE_CTS_INPUTS)))
$(eval $(call lane_stamp,route,$(LANE_ROUTE_INPUTS)))
$(eval $(call lane_stamp,final,$(LANE_FINAL_INPUTS)))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final

lane-synth:     $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-place:     $(LANE_STAMPS)/place.done
lane-cts:       $(LANE_STAMPS)/cts.done
lane-route:     $(LANE_STAMPS)/route.done
lane-final:     $(LANE_STAMPS)/final.done

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/synth.done $(LANE_STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	touch $@

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/floorplan.done $(LANE_STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) place
	touch $@

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/place.done $(LANE_STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) cts
	touch $@

# Global route with repair, detailed route with antenna repair, and filler
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/cts.done $(LANE_STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) route
	touch $@

# Final report and GDS
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/route.done $(LANE_STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) finish
	touch $@

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# Each Liberty view comes from a session of its own with one corner loaded.
# The views are written aside and moved into place together, since the top
# reads the folder while they are made. They come from the final layout
# once it exists, else from the clock tree.
LANE_VIEWS      ?= $(LANE_BUILD)/views
LANE_VIEW_STAGE ?= $(if $(wildcard $(LANE_STAMPS)/final.done),6_final,4_cts)
LANE_VIEW_WORK   = $(LANE_VIEWS)/work
LANE_VIEW_RUN    = $(ORFS) CORNERS= RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl \
  LOG_DIR=$(LANE_VIEW_WORK)/logs LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_DIR=$(LANE_VIEW_WORK)

.PHONY: lane-views
lane-views: $(LANE_STAMPS)/cts.done
	rm -rf $(LANE_VIEW_WORK)
	mkdir -p $(LANE_VIEW_WORK)
	$(LANE_VIEW_RUN) CORNER=WC LANE_VIEW_CORNER=slow    RUN_LOG_NAME_STEM=slow    run
	$(LANE_VIEW_RUN) CORNER=TC LANE_VIEW_CORNER=typical RUN_LOG_NAME_STEM=typical run
	$(LANE_VIEW_RUN) CORNER=BC LANE_VIEW_CORNER=fast    RUN_LOG_NAME_STEM=fast    run
	cd $(LANE_VIEW_WORK) && mv siso_lane.lef siso_lane_slow.lib siso_lane_typical.lib siso_lane_fast.lib ..
	echo $(LANE_VIEW_STAGE) > $(LANE_VIEWS)/stage.txt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: lane-check lane-early

lane-check: $(LANE_STAMPS)/place.done
	openroad -exit -no_init -threads $(NUM_CORES) \
	  -python flow/check_floorplan.py $(LANE_RESULTS)/3_place.odb

lane-early: $(LANE_STAMPS)/place.done
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.odb

.PHONY: lane-clean FORCE
lane-clean:
	rm -rf $(LANE_BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Other levels, model, tests and CI
# ---------------------------------------------------------------------------

include flow/siso_cluster.mk
include model/model.mk
include tests/tests.mk
include checks/checks.mk
include checks/flat.mk
include flow/handoff.mk
include flow/signoff.mk
include ci.mk
