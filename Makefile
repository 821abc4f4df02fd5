# ===========================================================================
# Makefile
# Lane partition flow stages and checks
# ===========================================================================

include flow/grade.mk

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

LANE_BUILD   ?= $(GRADE_BUILD)/siso_lane
LANE_RESULTS  = $(LANE_BUILD)/results/asap7/siso_lane/$(FLOW_VARIANT)
LANE_STAMPS   = $(LANE_BUILD)/stamps/$(FLOW_VARIANT)
LANE_CONFIG   = $(CURDIR)/flow/$(LANE_NAME)/config.mk
LANE_SIGNOFF ?= signoff/$(LANE_NAME).toml
LANE_RTL     ?= $(GRADE_LANE_RTL)

# DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN and the
# floorplan swaps those for SDFH. Unlike the platform's list, this one
# leaves SDF* free, so that repair can size the scan flops. The platform
# overwrites DONT_USE_CELLS from its own config, so the list is given on
# the command line.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Grade g12 maps to RVT and LVT as g10 does. Repair then swaps cells on
# failing paths to SLVT, so that SLVT goes only where a path needs it.
LANE_SYNTH_DONT_USE = $(LANE_DONT_USE) $(if $(GRADE_TAG),*_ASAP7_75t_SL)

# Grade g12 adds a step before the lane's post-CTS repair. Its script is
# named here, so that only the clock tree stage and those after it hash it.
LANE_POST_CTS = $(if $(GRADE_TAG),lane_post_cts.tcl lane_post_cts$(GRADE_TAG).tcl,lane_post_cts.tcl)

ORFS_COMMON = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(LANE_RTL))" \
  $(if $(GRADE_TAG),POST_CTS_TCL=$(CURDIR)/flow/scripts/$(lastword $(LANE_POST_CTS)))
ORFS       = $(ORFS_COMMON) DONT_USE_CELLS="$(LANE_DONT_USE)"
ORFS_SYNTH = $(ORFS_COMMON) DONT_USE_CELLS="$(LANE_SYNTH_DONT_USE)"

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# Each stamp holds a hash of what its stage reads: the level's settings and
# constraints, the stage's own scripts and the results of the stage before.
# It changes only with their content, so a touched file reruns nothing, and
# a stage that reruns with the same results leaves the later ones alone.
# The stages run the flow's do- targets, which skip its date checks.
# Settings given on the command line are not hashed: give such a trial a
# FLOW_VARIANT of its own.
LANE_LEVEL_INPUTS     = flow/siso_lane/config.mk $(if $(GRADE_TAG),flow/$(LANE_NAME)/config.mk) \
                        constraints/$(LANE_NAME)_flow.sdc
lane_results          = $(foreach suffix,odb sdc,$(LANE_RESULTS)/$(1).$(suffix))

LANE_SYNTH_INPUTS     = $(LANE_RTL)
LANE_OUTLINE_SCRIPT   = $(if $(GRADE_TAG),,lane_outline.tcl)
LANE_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,$(LANE_OUTLINE_SCRIPT) lane_pins.tcl lane_scan_swap.tcl lane_macros.tcl \
                          lane_pdn$(GRADE_TAG).tcl) \
                        $(call lane_results,1_synth)
LANE_PLACE_INPUTS     = flow/scripts/lane_scan_stitch.tcl flow/scripts/lane_place_repair.tcl \
                        $(call lane_results,2_floorplan)
LANE_CTS_INPUTS       = flow/scripts/lane_pre_cts.tcl $(addprefix flow/scripts/,$(LANE_POST_CTS)) \
                        $(call lane_results,3_place)
LANE_ROUTE_INPUTS     = flow/scripts/lane_corner_slack.tcl \
                        $(call lane_results,4_cts)
LANE_FINAL_INPUTS     = flow/scripts/lane_final_report.tcl flow/scripts/lane_corner_slack.tcl \
                        $(call lane_results,5_route)

# A stage's .done file keeps the hash it was built with, so an edit that is
# undone reruns nothing. The stamps are made in a dry run too (+). A stamp
# that holds while the stage before reran takes that stage's date, which
# keeps it out of later dry runs.
define lane_stamp
$(LANE_STAMPS)/$(1).sha: FORCE $(if $(2),| $(LANE_STAMPS)/$(2).done)
	+@mkdir -p $(LANE_STAMPS); echo "$(LANE_RTL)" | cat - $(LANE_LEVEL_INPUTS) $(3) | sha256sum > $$@.new; \
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; \
	  if cmp -s $$@ $(LANE_STAMPS)/$(1).done; then touch -r $(LANE_STAMPS)/$(1).done $$@; fi; fi
	+@$(if $(2),test ! $(LANE_STAMPS)/$(2).done -nt $(LANE_STAMPS)/$(1).done || test $$@ -nt $(LANE_STAMPS)/$(1).done || touch $(LANE_STAMPS)/$(1).done,true)
endef

$(eval $(call lane_stamp,synth,,$(LANE_SYNTH_INPUTS)))
$(eval $(call lane_stamp,floorplan,synth,$(LANE_FLOORPLAN_INPUTS)))
$(eval $(call lane_stamp,place,floorplan,$(LANE_PLACE_INPUTS)))
$(eval $(call lane_stamp,cts,place,$(LANE_CTS_INPUTS)))
$(eval $(call lane_stamp,route,cts,$(LANE_ROUTE_INPUTS)))
$(eval $(call lane_stamp,final,route,$(LANE_FINAL_INPUTS)))

# A dry run cannot tell whether a stage's results will change, so it also
# lists every stage after one that would run.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
lane_before  = $(if $(FLOW_DRY_RUN),$(LANE_STAMPS)/$(1).done)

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

# Canonical RTL, Yosys netlist, and the database with its constraints
$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha
	rm -f $@
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) do-yosys-canonicalize
	$(ORFS_SYNTH) do-yosys
	$(ORFS_SYNTH) do-1_synth
	cp $< $@

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sha $(call lane_before,synth)
	rm -f $@
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $< $@

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sha $(call lane_before,floorplan)
	rm -f $@
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $< $@

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sha $(call lane_before,place)
	rm -f $@
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $< $@

# Global route with repair, detailed route with antenna repair, and filler
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.sha $(call lane_before,cts)
	rm -f $@
	$(ORFS) clean_route
	$(ORFS) do-route
	cp $< $@

# Final report and GDS
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.sha $(call lane_before,route)
	rm -f $@
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $< $@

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

# The views are written again only when the content of what they read
# changes: the stage's database, constraints and parasitics, the level's
# settings and the views' scripts. Their hash is kept beside them.
LANE_VIEW_INPUTS = $(LANE_LEVEL_INPUTS) flow/scripts/lane_views.tcl flow/scripts/views_correct.tcl \
                   $(wildcard $(foreach suffix,odb sdc spef,$(LANE_RESULTS)/$(LANE_VIEW_STAGE).$(suffix)))
LANE_VIEW_FILES  = $(addprefix $(LANE_VIEWS)/,siso_lane.lef siso_lane_slow.lib siso_lane_typical.lib siso_lane_fast.lib)

.PHONY: lane-views lane-views-write
lane-views: $(LANE_STAMPS)/cts.done
	@sha=$$(echo $(LANE_VIEW_STAGE) | cat - $(LANE_VIEW_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(LANE_VIEWS)/inputs.sha 2>/dev/null)" = "$$sha" ] && ls $(LANE_VIEW_FILES) > /dev/null 2>&1; then \
	  echo "lane views: inputs unchanged, views kept"; \
	else \
	  $(MAKE) --no-print-directory lane-views-write LANE_VIEW_SHA=$$sha; \
	fi

# The hash is written last, so that views left half made are made again.
lane-views-write:
	rm -f $(LANE_VIEWS)/inputs.sha
	rm -rf $(LANE_VIEW_WORK)
	mkdir -p $(LANE_VIEW_WORK)
	$(LANE_VIEW_RUN) CORNER=WC LANE_VIEW_CORNER=slow    RUN_LOG_NAME_STEM=slow    run
	$(LANE_VIEW_RUN) CORNER=TC LANE_VIEW_CORNER=typical RUN_LOG_NAME_STEM=typical run
	$(LANE_VIEW_RUN) CORNER=BC LANE_VIEW_CORNER=fast    RUN_LOG_NAME_STEM=fast    run
	cd $(LANE_VIEW_WORK) && mv siso_lane.lef siso_lane_slow.lib siso_lane_typical.lib siso_lane_fast.lib ..
	echo $(LANE_VIEW_STAGE) > $(LANE_VIEWS)/stage.txt
	$(if $(LANE_VIEW_SHA),echo $(LANE_VIEW_SHA) > $(LANE_VIEWS)/inputs.sha)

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
include checks/views.mk
include flow/handoff.mk
include flow/signoff.mk
include ci.mk
