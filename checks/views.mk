# ===========================================================================
# views.mk
# Liberty views of both levels against flat timing
# ===========================================================================

VIEWS_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(VIEWS_ROOT)/flow/grade.mk

VIEWS_BUILD      ?= $(GRADE_BUILD)/views_check
VIEWS_TOP_OUT    ?= $(VIEWS_ROOT)/build/signoff/$(CLUSTER_NAME)
VIEWS_LANE_OUT   ?= $(VIEWS_ROOT)/build/signoff/$(LANE_NAME)
VIEWS_SDC        ?= $(VIEWS_ROOT)/constraints/$(CLUSTER_NAME).sdc
VIEWS_CLUSTER_DIR ?= $(or $(CLUSTER_VIEWS),$(GRADE_BUILD)/siso_cluster/views)
VIEWS_LANE_DIR    ?= $(or $(LANE_VIEWS),$(GRADE_BUILD)/siso_lane/views)
VIEWS_JOBS       ?= 6

# The views as write_timing_model left them, kept aside by the view scripts
VIEWS_BAD_CLUSTER_DIR ?= $(VIEWS_CLUSTER_DIR)/work/uncorrected
VIEWS_BAD_LANE_DIR    ?= $(VIEWS_LANE_DIR)/work/uncorrected

# Flat timing does not depend on the views, so VIEWS_FLAT_FROM can name
# the work folder of an earlier run whose flat sessions are taken as they
# are. The check refuses them if they were run on other inputs.
VIEWS_FLAT_FROM ?=

# Sessions of one corner and one thread each, VIEWS_JOBS side by side
VIEWS_CHECK = python3 $(VIEWS_ROOT)/checks/views_check.py \
  --top $(VIEWS_TOP_OUT) --block $(VIEWS_LANE_OUT) --sdc $(VIEWS_SDC) --jobs $(VIEWS_JOBS) \
  $(if $(VIEWS_FLAT_FROM),--flat-from $(VIEWS_FLAT_FROM))

.PHONY: views-check views-check-bad

views-check:
	$(VIEWS_CHECK) --cluster-views $(VIEWS_CLUSTER_DIR) --lane-views $(VIEWS_LANE_DIR) --work $(VIEWS_BUILD)/views

# Mode func at SS and FF only, which is enough to show the missing derates
views-check-bad:
	@mkdir -p $(VIEWS_BUILD)
	@{ $(VIEWS_CHECK) --cluster-views $(VIEWS_BAD_CLUSTER_DIR) --lane-views $(VIEWS_BAD_LANE_DIR) \
	     --modes func --corners SS FF --work $(VIEWS_BUILD)/uncorrected; } > $(VIEWS_BUILD)/uncorrected.log 2>&1; \
	status=$$?; cat $(VIEWS_BUILD)/uncorrected.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL cluster views: .* [1-9][0-9]* optimistic' $(VIEWS_BUILD)/uncorrected.log \
	   && grep -q '^FAIL lane views: .* [1-9][0-9]* optimistic' $(VIEWS_BUILD)/uncorrected.log \
	   && ! grep -q '^FAIL run' $(VIEWS_BUILD)/uncorrected.log; then \
	  echo "$@: the check failed on the views without derates, as it should"; \
	else \
	  echo "$@: the check did not fail on optimistic arcs of the views without derates"; exit 1; \
	fi
