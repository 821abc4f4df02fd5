# ===========================================================================
# ci.mk
# Continuous-integration sequence
# ===========================================================================

CI_OUT      = build/ci
CI_TOP_SYN  = $(CLUSTER_BUILD)/results/asap7/siso_cluster/base/1_2_yosys.v
CI_G12      = $(MAKE) --no-print-directory GRADE=g12
CI_G12_SYN  = build/g12/siso_cluster/results/asap7/siso_cluster/base/1_2_yosys.v
CI_G12_LANE = build/g12/siso_lane/results/asap7/siso_lane/base

# Each step runs even when an earlier one failed, and the closing line
# counts them.
CI_STEPS = \
  "lock"           "signoff lock" \
  "model"          "$(MAKE) --no-print-directory model-check" \
  "top-function"   "signoff run signoff/siso_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function" \
  "lane-function"  "signoff run signoff/siso_lane.toml --only lock,design,bench --out $(CI_OUT)/lane_function" \
  "fourstate"      "$(MAKE) --no-print-directory fourstate" \
  "lane-place"     "$(MAKE) --no-print-directory lane-place NUM_CORES=$(NUM_CORES)" \
  "lane-check"     "$(MAKE) --no-print-directory lane-check NUM_CORES=$(NUM_CORES)" \
  "lane-early"     "signoff run signoff/siso_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI_OUT)/lane_early" \
  "lane-views"     "$(MAKE) --no-print-directory lane-views NUM_CORES=$(NUM_CORES)" \
  "top-synth"      "$(MAKE) --no-print-directory top-synth NUM_CORES=$(NUM_CORES)" \
  "top-early"      "signoff run signoff/siso_cluster.toml --early $(CI_TOP_SYN) --out $(CI_OUT)/top_early" \
  "g12-top-function"  "signoff run signoff/siso_cluster_g12.toml --only lock,design,bench --out $(CI_OUT)/g12_top_function" \
  "g12-lane-function" "signoff run signoff/siso_lane_g12.toml --only lock,design,bench --out $(CI_OUT)/g12_lane_function" \
  "g12-lane-place"    "$(CI_G12) lane-place NUM_CORES=$(NUM_CORES)" \
  "g12-lane-check"    "$(CI_G12) lane-check NUM_CORES=$(NUM_CORES)" \
  "g12-lane-early"    "signoff run signoff/siso_lane_g12.toml --early $(CI_G12_LANE)/3_place.odb --out $(CI_OUT)/g12_lane_early" \
  "g12-lane-views"    "$(CI_G12) lane-views NUM_CORES=$(NUM_CORES)" \
  "g12-top-synth"     "$(CI_G12) top-synth NUM_CORES=$(NUM_CORES)" \
  "g12-top-early"     "signoff run signoff/siso_cluster_g12.toml --early $(CI_G12_SYN) --out $(CI_OUT)/g12_top_early"

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@set -- $(CI_STEPS); passed=0; failed=0; \
	while [ $$# -gt 0 ]; do \
	  name=$$1; command=$$2; shift 2; \
	  echo "=== $$name: $$command"; \
	  if sh -c "$$command"; then passed=$$((passed+1)); echo "=== $$name passed"; \
	  else failed=$$((failed+1)); echo "=== $$name FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
