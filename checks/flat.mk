# ===========================================================================
# flat.mk
# Flat timing of the cluster across both levels
# ===========================================================================

FLAT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_BUILD    ?= $(FLAT_ROOT)/build/flat
FLAT_TOP_OUT  ?= $(FLAT_ROOT)/build/signoff/siso_cluster
FLAT_LANE_OUT ?= $(FLAT_ROOT)/build/signoff/siso_lane
FLAT_SDC      ?= $(FLAT_ROOT)/constraints/siso_cluster.sdc

# Two sessions, one a corner, run side by side on one thread each.
FLAT_TIMING = python3 $(FLAT_ROOT)/checks/flat_timing.py \
  --top $(FLAT_TOP_OUT) --block $(FLAT_LANE_OUT) --sdc $(FLAT_SDC) --threads 1

.PHONY: flat-timing flat-timing-shift flat-timing-bad

flat-timing:
	$(FLAT_TIMING) --mode func --work $(FLAT_BUILD)/base

flat-timing-shift:
	$(FLAT_TIMING) --mode shift --work $(FLAT_BUILD)/shift

# Lane 5 named with a SPEF that does not exist. The check must stop as
# unable to run, not time that lane without its wires.
flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)
	@{ $(FLAT_TIMING) --mode func --work $(FLAT_BUILD)/no_spef \
	     --spef 'g_lane[5].u_lane=$(FLAT_BUILD)/no_spef/siso_lane.spef'; } > $(FLAT_BUILD)/no_spef.log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/no_spef.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL run: .*missing file .*no_spef/siso_lane.spef' $(FLAT_BUILD)/no_spef.log; then \
	  echo "$@: the check failed on the bad input, as it should"; \
	else \
	  echo "$@: the check did not fail on the missing SPEF"; exit 1; \
	fi
