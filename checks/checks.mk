# ===========================================================================
# checks.mk
# Own checks of scan, Vt share, partition outlines and spine latency
# ===========================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/flow/grade.mk

CHECKS_DIR      = $(CHECKS_ROOT)/checks
CHECKS_BUILD   ?= $(GRADE_BUILD)/checks
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 1

CHECKS_LANE_RESULTS ?= $(GRADE_BUILD)/siso_lane/results/asap7/siso_lane/base
CHECKS_TOP_RESULTS  ?= $(GRADE_BUILD)/siso_cluster/results/asap7/siso_cluster/base

# The checks read the final databases by name: the lane's and the top's
# after its ECO. File dates do not choose them, since a stage that reruns
# keeps the later results of the run before. An earlier stage can be
# named on the command line, and a missing database fails the check.
CHECKS_LANE_ODB ?= $(CHECKS_LANE_RESULTS)/6_final.odb
CHECKS_TOP_ODB  ?= $(GRADE_BUILD)/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb
CHECKS_TOP_SYNTH ?= $(CHECKS_TOP_RESULTS)/1_2_yosys.v
CHECKS_TOP_FINAL ?= $(GRADE_BUILD)/siso_cluster/results/asap7/siso_cluster/eco/6_final.v

CHECKS_ALL = scan-flush-lane scan-flush-top slvt-share partition-geometry spine-latency

.PHONY: checks scan-flush $(CHECKS_ALL)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each check runs even when an earlier one failed.
checks:
	@failed=0; \
	for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check || failed=$$((failed+1)); \
	done; \
	echo "checks: $$(($(words $(CHECKS_ALL))-failed)) passed, $$failed failed"; \
	test $$failed -eq 0

scan-flush: scan-flush-lane scan-flush-top

scan-flush-lane:
	python3 $(CHECKS_DIR)/scan_flush.py $(CHECKS_LANE_ODB) --work $(CHECKS_BUILD)/scan_flush/lane

# Each lane instance is simulated as the lane's own netlist.
scan-flush-top:
	python3 $(CHECKS_DIR)/scan_flush.py $(CHECKS_TOP_ODB) --block $(CHECKS_LANE_ODB) \
	  --work $(CHECKS_BUILD)/scan_flush/top

slvt-share:
	$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/slvt_share.py $(CHECKS_LANE_ODB) $(CHECKS_TOP_ODB)

partition-geometry:
	$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/partition_geometry.py $(CHECKS_TOP_ODB) $(CHECKS_LANE_ODB)

spine-latency:
	python3 $(CHECKS_DIR)/spine_latency.py $(CHECKS_TOP_FINAL) --work $(CHECKS_BUILD)/spine_latency/final

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each target passes only when its check fails on a damaged copy, and on
# the item that the damage should break.
.PHONY: checks-bad scan-flush-bad slvt-share-bad partition-geometry-bad spine-latency-bad

define checks_expect_fail
{ $(1); } > $(2) 2>&1; status=$$?; cat $(2); \
if [ $$status -ne 0 ] && grep -q '^FAIL $(3)' $(2) && ! grep -q '^FAIL run' $(2); then \
  echo "$@: the check failed on the bad input, as it should"; \
else \
  echo "$@: the check did not fail on '$(3)'"; exit 1; \
fi
endef

checks-bad: scan-flush-bad slvt-share-bad partition-geometry-bad spine-latency-bad scan-enable-bad

# Flop 200 of chain 1 takes a low scan input
scan-flush-bad:
	mkdir -p $(CHECKS_BUILD)/scan_flush
	@$(call checks_expect_fail,python3 $(CHECKS_DIR)/scan_flush.py $(CHECKS_LANE_ODB) --cut 1:200 \
	  --work $(CHECKS_BUILD)/scan_flush/lane_cut,$(CHECKS_BUILD)/scan_flush/lane_cut.log,chain 1 flush)

# One cell in three swapped to SLVT
slvt-share-bad:
	mkdir -p $(CHECKS_BUILD)/slvt_share
	SWAP_ODB=$(CHECKS_LANE_ODB) SWAP_COPY=$(CHECKS_BUILD)/slvt_share/siso_lane_slvt.odb SWAP_EVERY=3 \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_swap.tcl
	@$(call checks_expect_fail,$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/slvt_share.py \
	  $(CHECKS_BUILD)/slvt_share/siso_lane_slvt.odb,$(CHECKS_BUILD)/slvt_share/siso_lane_slvt.log,siso_lane)

# Lane die 4.32 um wider than the lanes placed at the top
partition-geometry-bad:
	mkdir -p $(CHECKS_BUILD)/partition_geometry
	STRETCH_ODB=$(CHECKS_LANE_ODB) STRETCH_COPY=$(CHECKS_BUILD)/partition_geometry/siso_lane_wide.odb STRETCH_UM=4.32 \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/outline_stretch.tcl
	@$(call checks_expect_fail,$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/partition_geometry.py $(CHECKS_TOP_ODB) \
	  $(CHECKS_BUILD)/partition_geometry/siso_lane_wide.odb,$(CHECKS_BUILD)/partition_geometry/siso_lane_wide.log,g_lane)

# Inbound pair station of lane 5 bypassed
spine-latency-bad:
	mkdir -p $(CHECKS_BUILD)/spine_latency
	@$(call checks_expect_fail,python3 $(CHECKS_DIR)/spine_latency.py $(CHECKS_TOP_FINAL) \
	  --bypass 'g_lane[5].u_pair_in' --work $(CHECKS_BUILD)/spine_latency/bypass,\
	  $(CHECKS_BUILD)/spine_latency/bypass.log,inbound bound)

# scan_en falls after the flush while the clock runs at a 2 ns period
.PHONY: scan-enable-bad
scan-enable-bad:
	mkdir -p $(CHECKS_BUILD)/scan_flush
	@$(call checks_expect_fail,python3 $(CHECKS_DIR)/scan_flush.py $(CHECKS_LANE_ODB) --early-enable 2 \
	  --work $(CHECKS_BUILD)/scan_flush/lane_enable,$(CHECKS_BUILD)/scan_flush/lane_enable.log,scan enable timing)
