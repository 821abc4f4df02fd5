# ===========================================================================
# flat.mk
# Flat timing of the cluster across both levels
# ===========================================================================

FLAT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLAT_ROOT)/flow/grade.mk

FLAT_BUILD    ?= $(GRADE_BUILD)/flat
FLAT_TOP_OUT  ?= $(FLAT_ROOT)/build/signoff/$(CLUSTER_NAME)
FLAT_LANE_OUT ?= $(FLAT_ROOT)/build/signoff/$(LANE_NAME)
FLAT_SDC      ?= $(FLAT_ROOT)/constraints/$(CLUSTER_NAME).sdc

# Four sessions, one for each corner and port reference, run side by side
# on one thread each.
FLAT_TIMING = python3 $(FLAT_ROOT)/checks/flat_timing.py \
  --top $(FLAT_TOP_OUT) --block $(FLAT_LANE_OUT) --sdc $(FLAT_SDC) --threads 1

.PHONY: flat-timing flat-timing-shift flat-timing-bad flat-timing-bad-spine flat-timing-bad-sdc flat-timing-bad-clocks \
  flat-timing-bad-annotation

flat-timing:
	$(FLAT_TIMING) --mode func --work $(FLAT_BUILD)/base

flat-timing-shift:
	$(FLAT_TIMING) --mode shift --work $(FLAT_BUILD)/shift

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# $(call flat_must_fail,CASE,ARGUMENTS,REASON): the check, run in mode func
# with the arguments, must stop as unable to run for the reason given.
define flat_must_fail
	@mkdir -p $(FLAT_BUILD)/$(1)
	@{ $(FLAT_TIMING) --mode func --work $(FLAT_BUILD)/$(1) $(2); } > $(FLAT_BUILD)/$(1).log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL run: .*$(3)' $(FLAT_BUILD)/$(1).log; then \
	  echo "$@: the check failed on the bad input, as it should"; \
	else \
	  echo "$@: the check did not stop on: $(3)"; exit 1; \
	fi
endef

# Lane 5 named with a SPEF that does not exist. The check must stop as
# unable to run, not time that lane without its wires.
flat-timing-bad:
	$(call flat_must_fail,no_spef,--spef 'g_lane[5].u_lane=$(FLAT_BUILD)/no_spef/siso_lane.spef',missing file .*no_spef/siso_lane.spef)

# The clock defined inside lane 0, so that it reaches no spine register.
# The check must stop rather than count the ports from a lane register.
flat-timing-bad-spine:
	@mkdir -p $(FLAT_BUILD)/no_spine
	sed 's|\[get_ports clk\]|[get_pins {g_lane[0].u_lane/clkbuf_0_clk/Y}]|' $(FLAT_SDC) > $(FLAT_BUILD)/no_spine/siso_cluster.sdc
	! cmp -s $(FLAT_SDC) $(FLAT_BUILD)/no_spine/siso_cluster.sdc
	$(call flat_must_fail,no_spine,--sdc $(FLAT_BUILD)/no_spine/siso_cluster.sdc --corners SS --references spine,no spine register is clocked by core_clk)

# The port reference stored under another name, so that it is never
# replaced. The check must stop rather than keep the all-register mean.
flat-timing-bad-sdc:
	@mkdir -p $(FLAT_BUILD)/renamed
	sed 's/\boutside\b/port_clock/g' $(FLAT_SDC) > $(FLAT_BUILD)/renamed/siso_cluster.sdc
	! cmp -s $(FLAT_SDC) $(FLAT_BUILD)/renamed/siso_cluster.sdc
	$(call flat_must_fail,renamed,--sdc $(FLAT_BUILD)/renamed/siso_cluster.sdc --corners SS --references spine,port reference in .outside. 0 times)

# Test mode held high in shift, which stops the clock behind every lane
# clock gate in the timer. The check must fail on the registers left
# without a clock.
flat-timing-bad-clocks:
	@mkdir -p $(FLAT_BUILD)/held
	{ cat $(FLAT_SDC); echo 'set_case_analysis 1 [get_ports test_mode]'; } > $(FLAT_BUILD)/held/siso_cluster.sdc
	@{ $(FLAT_TIMING) --mode shift --work $(FLAT_BUILD)/held --sdc $(FLAT_BUILD)/held/siso_cluster.sdc \
	     --corners FF --references spine; } > $(FLAT_BUILD)/held.log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/held.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL FF clocks: [1-9]' $(FLAT_BUILD)/held.log && ! grep -q '^FAIL run' $(FLAT_BUILD)/held.log; then \
	  echo "$@: the check failed on the registers without a clock, as it should"; \
	else \
	  echo "$@: the check did not fail on registers without a clock"; exit 1; \
	fi

# Lane 3 read with a copy of its SPEF from which one loaded net is gone.
# The annotation item must fail on that net's driver alone, and the check
# must still run to its end.
flat-timing-bad-annotation:
	@mkdir -p $(FLAT_BUILD)/cut_net
	python3 $(FLAT_ROOT)/checks/spef_drop_net.py $(FLAT_LANE_OUT)/parasitics/SS.spef \
	  $(FLAT_BUILD)/cut_net/siso_lane.spef > $(FLAT_BUILD)/cut_net/driver.txt
	@{ $(FLAT_TIMING) --mode func --work $(FLAT_BUILD)/cut_net --corners SS --references spine \
	     --spef 'g_lane[3].u_lane=$(FLAT_BUILD)/cut_net/siso_lane.spef'; } > $(FLAT_BUILD)/cut_net.log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/cut_net.log; \
	driver="g_lane[3].u_lane/$$(cat $(FLAT_BUILD)/cut_net/driver.txt)"; \
	listed=$$(grep -E '^(loaded|partial) ' $(FLAT_BUILD)/cut_net/SS/unannotated.rpt | awk '{print $$2}' | tr -d '\\'); \
	echo "dropped net's driver: $$driver; failing drivers listed: $$listed"; \
	if [ $$status -ne 0 ] && grep -q '^FAIL SS annotation: 1 drivers of loaded nets' $(FLAT_BUILD)/cut_net.log \
	   && ! grep -q '^FAIL run' $(FLAT_BUILD)/cut_net.log && [ "$$listed" = "$$(echo "$$driver" | tr -d '\\')" ]; then \
	  echo "$@: the check failed on the driver without parasitics, as it should"; \
	else \
	  echo "$@: the check did not fail on the driver without parasitics alone"; exit 1; \
	fi
